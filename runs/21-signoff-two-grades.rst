21: both grades signed off from clean checkouts
===============================================

``make signoff SIGNOFF_FLAGS=--record`` and ``make GRADE=937 signoff
SIGNOFF_FLAGS=--record`` ran from two clean clones of commit 468b472, side by
side and beside the locked limits, so that the lock check compared them, each
with an empty HOME and 8 threads, the build folders fresh links to empty cache
folders. Each built its grade from synthesis to the hand-off
views, ran the whole sign-off and then the project's own checks, the
four-state check, the timing-model check and the final netlist's equivalence
proof.

::

   SIGNOFF PASS sangli_mma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sangli_mma-937: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 800 MHz grade's synthesized netlist and final DEF are byte for byte those
of a rebuild of release 1.1's commit (b2e9845, ``make route`` in a clone of
its own), and its GDS differs from that rebuild's only in the date stamps of
its library and structure records (244 records, same size); its figures are
run 17's, and the rows that ``--record`` wrote for ``sangli_mma`` equal the
committed ones. The 937.5 MHz grade's layout gives the flow's figures of the
third layout of run 20 (setup +36.8 ps at SS after the hold ECO, 258 and 7
hold buffers in the two modes, hold +12.0 and +12.1 ps at FF); its timing by
class is below. SHA-256 of the final DEFs: 800 MHz
``007fa7a7...a0a7a``, 937.5 MHz ``3fcc6b03...3d5aa``.

In both runs the lock check listed its three items (locked files, pending
rows, and the locked limits included by the level's configuration), and the
record check wrote its 15 figures without comparing them; the file came out
equal to the committed one for both names. The 937.5 MHz grade's goals
check held ``period_clk_ns`` at 1.0666 ns. Every own check passed in both
(scan shift of the 16 chains, SLVT share, GDS layers, port skew, LEF view,
LEF comparison with 2,751 entries equal, platform, four-state on the RTL and
the final netlist, timing model, final-netlist equivalence); the grade's
timing models lay -7.3 to +1.1 ps from the block's own slacks.

The grade is signed off as a variant of the level's configuration:
``make GRADE=937 signoff`` runs ``signoff run signoff/sangli_mma.toml -D
variant=-937``, whose name is ``sangli_mma-937`` and which takes the grade's
settings from ``signoff/sangli_mma-937.grade.toml``. Two earlier pairs of
these runs gave way to it:

* From commit 1dd89c0, both grades signed off, but the 937.5 MHz grade's own
  checks stopped at the scan shift check, which looked for the 800 MHz
  grade's platform folder (``build/platform``), absent from a clone that
  builds only ``build-937``. In the working tree that folder had been there,
  so the check had passed on the wrong, though equal, platform. The scan
  shift and GDS layer checks now take the grade's folder (commit 77b427b).
* From commit 694f527, both grades signed off with the figures below and
  passed their own checks. The grade then had a configuration file of its
  own (``signoff/sangli_mma-937.toml``), and its lock check listed no limits
  item: the lock holds only the level's configuration file to the locked
  limits, so a file of another name escaped that item, though it included
  the limits. The grade became a variant of the level's configuration
  (commit 468b472), and the pair ran again from that commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 17)
     - 800 MHz
     - 937.5 MHz
   * - Period of ``clk`` in ``func``
     - 1.25 ns
     - 1.25 ns
     - 1.0666 ns
   * - Setup, func SS / TT / FF
     - +58.4 / +288.1 / +371.9 ps
     - +58.4 / +288.1 / +371.9 ps
     - +52.3 / +182.8 / +244.9 ps
   * - Hold, func FF / TT / SS
     - +10.8 / +21.2 / +32.9 ps
     - +10.8 / +21.2 / +32.9 ps
     - +10.8 / +15.5 / +18.8 ps
   * - Hold, shift FF / TT / SS
     - +10.8 / +21.2 / +32.9 ps
     - +10.8 / +21.2 / +32.9 ps
     - +10.7 / +15.5 / +18.8 ps
   * - SLVT share (own check)
     - 3.7%
     - 3.7%
     - 5.5%
   * - Power, workload at the grade's clock, SS
     - 33.2 mW
     - 33.2 mW
     - 35.3 mW
   * - of it leakage / clock / macros
     - 0.29 / 3.26 / 20.0 mW
     - 0.29 / 3.26 / 20.0 mW
     - 0.42 / 3.84 / 20.0 mW
   * - IR drop, VDD / VSS
     - 1.38% / 1.41%
     - 1.38% / 1.41%
     - 1.56% / 1.57%
   * - Cells, synthesized / placed
     - 42,319 / 52,316
     - 42,319 / 52,316
     - 42,020 / 50,863
   * - Cell area
     - 9,224.4 µm²
     - 9,224.4 µm²
     - 9,124.4 µm²
   * - Wire length
     - 345,058 µm
     - 345,058 µm
     - 330,086 µm
   * - Mean clock arrival at the registers, SS
     - 281.3 ps
     - 281.3 ps
     - 290.5 ps

Setup by class, in the func mode at SS with ``clk`` at 1.0666 ns:
release 1.1's layout (run 19) against the grade's final database, each timed
by ``make GRADE=937 timing-classes`` in the router's session with its own
extraction (``CLASS_SLACK_MAX=300``; the grade's ran on this build). The
register-file read is taken from the macro clock lines, which time each
macro's read path by itself.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 at 1.0666 ns: failing, worst
     - 937.5 MHz grade: failing, worst
     - Worst path of the grade
   * - accumulator loop (S1, S2, acc)
     - 435, -157.8 ps
     - 0, +36.8 ps
     - ``g_lane[7].u_lane.s1_term_prod[0]`` to ``s2_lead_zeros[1]``
   * - P stage
     - 50, -134.9 ps
     - 0, +42.2 ps
     - ``u_crossbar.g_x[3].b_q[18]`` to ``g_lane[3].u_lane.p_sig[30]``
   * - control
     - 3, -105.4 ps
     - 0, +133.8 ps
     - ``u_readout.fetch_addr[3]`` to ``u_op_queue.mma_wait_read[0][2]``
   * - macro inputs
     - 9, -69.4 ps
     - 0, +179.1 ps
     - ``u_writeback.wb_wr_valid`` to ``u_bank_cd_0`` ``wdata_in[3]``
   * - ports
     - 49, -66.7 ps
     - 0, +58.0 ps
     - ``wr_addr[6]`` to ``u_write_path.queue_base[0][4]``
   * - register-file read
     - 0, +90.5 ps
     - 0, +275.9 ps
     - ``u_bank_ab_2``'s read path
   * - crossbar and collectors
     - 0, +128.0 ps
     - 0, +206.0 ps
     - ``u_sequencer.ab_select[2]`` to ``u_b_collector.b_columns[1029]``
   * - clock-gate enables
     - 0, +146.6 ps
     - 0, +217.1 ps
     - ``u_readout.rd_valid`` to the enable of ``clockgate$_36``

In the grade, the macros are clocked 20.9 to 36.9 ps ahead of the registers
that their read paths end at (``u_bank_ab_0`` 36.9 ps, ``u_bank_cd_0``
32.5 ps, the other six 20.9 to 25.7 ps), and no input reaches any of the
1,162 clock-gate enables.

The 937.5 MHz grade's worst setup path at sign-off is the write port's,
``wr_addr[6]`` into ``u_write_path.queue_base[0][4]`` (+52.3 ps), and the
worst lane path the P stage's, ``u_crossbar.g_x[3].b_q[18]`` into
``g_lane[3].u_lane.p_sig[30]`` (+52.9 ps); no loop path is among the five
worst of ``clk``, so the loop keeps more than +56.6 ps at sign-off, against
+36.8 ps in the flow's own extraction (run 20). Its worst hold paths are a
scan path in the write queue (func, +10.8 ps at FF) and the mask request into
the ring's synchronizer (shift, +10.7 ps at FF).

The study configuration (``signoff/sangli_mma-937-macro293.toml``, each
macro at 2.93 mW, not a sign-off) ran on this build with its own output
folder, ``signoff run signoff/sangli_mma-937-macro293.toml --only power,ir
-j 2 --out build-937/signoff/study-macro293``. Its items, as printed:

::

   PASS  power        4 of 4 items passed, 727 s
   PASS  ir           2 of 2 items passed, 995 s
   power total 38.74 mW on the run test=workload +period_ns=1.0666, mode func, corner SS
   ir drop/VDD 1.6551 % (at most 2.5), 10.4 mV at clkbuf_leaf_1_clk (84.672, 84.51)
   ir drop/VSS 1.65 % (at most 2.5), 10.4 mV at clkbuf_leaf_1_clk (84.672, 84.24)

The macros take 23.47 mW of the 38.74 mW there, against 20.03 mW at 2.5 mW
each. These are estimates, since the macros carry no power data of their
own.

``make GRADE=937 own-check-tests`` on this build passed 40 of its 47 cases,
the three of the LEF comparison among them (the view against the committed
summary, a copy with ``clk`` moved, and a missing view). The seven
timing-model cases could not run: the test script gave that check no
platform folder, and its default, ``build/platform``, is absent from a clone
that builds only the grade. Commit 5073389 passes the grade's folder; the
tests ran again on this build in run 22.

Not run here: the release bars (run 22), and drc on other window draws.
