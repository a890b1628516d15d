19: release 1.1 layout timed at 1.0666 ns
=========================================

Before the 937.5 MHz grade was synthesized, the routed database of release 1.1
(commit b2e9845, the build of run 17) was timed in the func mode at SS with
``clk`` at 1066.6 ps and every other constraint unchanged, on parasitics
extracted from its wires. ``flow/timing_classes.tcl`` lists the worst path to
every endpoint under 300 ps of slack, and ``scripts/timing_classes.py`` sorts
the endpoints into the classes of the specification's budgets. The script ran
in the router's session on the release build, once extracting parasitics
(endpoints under 100 ps) and once on the SPEF so written (under 300 ps, the
table below); ``make GRADE=937 timing-classes CLASS_DB=PATH`` runs the same
steps.

::

   timing classes: period 1066.6 ps, worst setup -157.8 ps, 7227 endpoints under 300 ps

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Under 300 ps
     - Worst slack
     - Worst path
   * - accumulator loop (S1, S2, acc)
     - 435
     - 1264
     - -157.8 ps
     - ``g_lane[5].u_lane.s1_term_prod[2]`` to ``s2_lead_zeros[0]``
   * - P stage
     - 50
     - 412
     - -134.9 ps
     - ``u_crossbar.g_x[2].b_q[17]`` to ``g_lane[2].u_lane.p_sig[31]``
   * - control
     - 3
     - 986
     - -105.4 ps
     - ``u_write_path.ab_word[0]`` to ``u_write_path.wr_ready``
   * - macro inputs
     - 9
     - 171
     - -69.4 ps
     - ``u_writeback.wb_wr_ctx[0]`` to ``u_bank_cd_1.u_ram/wdata_in[11]``
   * - ports
     - 49
     - 1485
     - -66.7 ps
     - ``wr_addr[8]`` to ``u_write_path.queue_wait_mma[0][0]``
   * - register-file read
     - 0
     - 1959
     - +90.5 ps
     - ``u_bank_ab_2.u_ram/rdata_out[22]`` to ``u_b_collector.b_columns[3414]``
   * - crossbar and collectors
     - 0
     - 919
     - +128.0 ps
     - ``u_sequencer.cd_select[0]`` to ``u_c_collector.c_values[287]``
   * - clock-gate enables
     - 0
     - 31
     - +146.6 ps
     - ``u_sequencer.job_valid[0]`` to ``clockgate$_1154/ENA``

546 endpoints fail, 84% of them in the lanes' loop and 9% in the P stage,
whose worst path comes from the crossbar's B register through the significand
multiplier. The loop's worst path is the one that limits release 1.1 at
1.25 ns (+58.4 ps there), now 216 ps shorter. Port paths fail by at most
67 ps, on the write address into the write path's queue bookkeeping, and no
port path ends at a clock-gate enable under 300 ps: the gate enables are
driven from registers inside the block and keep +146.6 ps or more. The
register-file read keeps +90.5 ps even though the macros are clocked late.
Each macro's clock pin arrives 89 to 118 ps after the collector registers that
its read data reaches (launch read late, capture read early, as the path sees
them), against the 20 to 30 ps that the plan had assumed:

::

   timing classes: macro clock u_bank_ab_2.u_ram read path: macro 370.0 ps, register 251.7 ps, macro early by -118.3 ps, slack 90.5 ps
   timing classes: macro clock u_bank_cd_1.u_ram read path: macro 342.3 ps, register 253.4 ps, macro early by -88.9 ps, slack 218.9 ps
   timing classes: macro clock u_bank_cd_1.u_ram input path: macro 287.3 ps, register 300.8 ps, macro early by 13.5 ps, slack -69.4 ps

The macros' clock buffer of release 1.1 is the leaf buffer's cell (BUFx8),
which takes about 100 ps into the two 25 fF clock pins, against 57 ps for the
leaf buffer beside it.

What the grade takes from this: the loop and P stage are the classes to close,
which synthesis at the new period, with LVT and SLVT cells available, is the
first lever for; the macros need a faster clock buffer to be clocked ahead of
the collectors; the failing macro inputs come from the write-back context
register, whose wires cross the block to the CD row; no RTL change is asked
for by this timing alone. Not checked here: hold, the shift mode, and the
other corners.
