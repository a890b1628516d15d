25: release 1.3, both grades signed off from clean checkouts
============================================================

``make signoff SIGNOFF_FLAGS=--record`` and ``make GRADE=937 signoff
SIGNOFF_FLAGS=--record`` ran from two clean clones of commit 5c8ebd8, side by
side beside the locked limits, each with an empty HOME, 8 threads and its
build folder a fresh link to an empty cache folder. Each built its grade from
synthesis to the hand-off views (Liberty of both modes at SS and FF, SDC,
netlist, SPEF, GDS, STIL, LEF), ran the whole sign-off and then the project's
own checks, the four-state check, the timing-model check and the final
netlist's equivalence proof.

::

   SIGNOFF PASS sangli_mma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sangli_mma-937: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check listed its three items in each. The goals check held
``power_mw`` at 31.411 mW against the 31.6 mW goal of that commit (800 MHz),
and at 33.275 mW against 33.3 mW (937.5 MHz), with the tile interval, the die
area and the grade's period. The default mutant draw caught 30 of 30 (one more
proved equivalent) and 19 of 20 in control logic in both, the survivor again
105. The record check wrote the figures; runs/signoff.csv now holds them
(commit 2c7c062, which also sets the 800 MHz grade's goal to this layout's
31.5 mW). Every own check passed in both: scan shift of the 16 chains (880 to
881 flip-flops each), SLVT share, GDS layers, port skew with the insertion
reference, LEF view, LEF comparison (2,751 entries equal), platform, four-state
on the RTL and the final netlist, timing model (the views lay -8.2 to +0.6 ps
from the block's own port slacks at 800 MHz and -7.9 to +0.3 ps at 937.5 MHz)
and final-netlist equivalence.

A first pair of record runs, on these commits before the flow's settings
dropped a comment that named a tool option and before the 800 MHz grade's
macro clock cell was fixed, gave SIGNOFF PASS for the 937.5 MHz grade with
the figures below, and failed the 800 MHz grade's electrical check: each
macro's clock buffer took its nearest leaf buffer's cell, which the new tree
made a BUFx2 for the AB row, and two of them drove the macros' clock pins to
384 ps of slew at SS (limit 320 ps). The grade now uses a BUFx8 there
(``flow/grade_800.mk``); at the clock stage this moved the port groups'
insertion by under 0.5 ps. The macros now come 78 to 125 ps after their
collectors in this grade; release 1.2's layout, the same as release 1.1's, had
them 89 to 118 ps after (run 19), and the grade asks no lead of them.

The builds repeat exactly: the 937.5 MHz grade's layout, ECO and power by class
are trial E's of run 24, and the 800 MHz grade's differ from trial D's only by
the macro clock buffers and what followed from them (331 hold buffers in the
func ECO, not 271).

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.2, 800 MHz
     - 1.3, 800 MHz
     - 1.2, 937.5 MHz
     - 1.3, 937.5 MHz
   * - ``power_mw`` (macros 20.0 mW)
     - 33.199
     - 31.411
     - 35.302
     - 33.275
   * - Cells' power / leakage
     - 13.199 / 0.293 mW
     - 11.411 / 0.213 mW
     - 15.302 / 0.417 mW
     - 13.275 / 0.318 mW
   * - Clock network (sign-off's ``clock_power_mw``)
     - 3.260 mW
     - 1.931 mW
     - 3.838 mW
     - 2.229 mW
   * - Setup, SS, func
     - +58.4 ps
     - +52.3 ps
     - +52.3 ps
     - +42.3 ps
   * - Hold func and shift, FF / TT / SS
     - +10.8 / +21.2 / +32.9 ps
     - +10.3 / +19.7 / +27.5 ps
     - +10.7 / +15.5 / +18.8 ps
     - +10.1 / +13.7 / +16.4 ps
   * - Clock slew at the pins, TT (limit 60 ps)
     - 26.2 ps
     - 35.8 ps
     - 31.4 ps
     - 33.2 ps
   * - Port skew, sign-off, SS
     - 10.9 ps of 62.5
     - 32.2 ps of 62.5
     - 17.2 ps of 53.3
     - 40.6 ps of 53.3
   * - SLVT share of the final netlist (own check)
     - 3.7%
     - 2.0%
     - 5.5%
     - 3.8%
   * - Static IR drop, VDD / VSS
     - 1.38% / 1.41%
     - 1.36% / 1.40%
     - 1.56% / 1.57%
     - 1.50% / 1.52%
   * - Cells, synthesized / placed
     - 42,319 / 52,316
     - 41,338 / 51,637
     - 42,020 / 50,863
     - 41,695 / 50,236
   * - Cell area
     - 9,224.4 µm²
     - 9,012.2 µm²
     - 9,124.4 µm²
     - 8,902.0 µm²
   * - Wire length
     - 345,058 µm
     - 351,352 µm
     - 330,086 µm
     - 330,683 µm

Power by class (``make power-report`` on each build; release 1.2's from run 23)::

   class                                 800: 1.2    1.3       937.5: 1.2    1.3   (mW)
   combinational and data buffers            4.195  4.003              4.978  4.826
   flip-flops: behind lane gates             3.250  3.276              3.804  3.870
   flip-flops: behind register gates         1.039  1.291              1.189  1.476
   clock tree behind gates                   1.057  1.072              1.098  1.189
   clock tree from the clk port              1.729  0.645              2.177  0.776
   flip-flops: ungated                       1.111  0.562              1.299  0.655
   hold buffers                              0.313  0.316              0.160  0.182
   clock tree: macro clock buffers           0.142  0.145              0.182  0.181
   clock gates: register gates               0.323  0.061              0.372  0.073
   clock gates: lane gates                   0.008  0.007              0.009  0.010
   macros (cells' table, no power data)      0.030  0.032              0.033  0.038

Gates, tree and padding
-----------------------

Register gates: 1,154 ICGx1 over 9,173 bits (8 a gate) in release 1.2; 181
ICGx2 over 9,766 bits in release 1.3 in both grades, 54 bits a gate on
average and 64 at most, beside the eight lane gates over 3,608. By unit, 800 MHz::

   unit            gates enables  bits bits/gate duty mean  gates mW  trees mW  flops mW
   u_b_collector      64      64  4096      64.0     0.003     0.015     0.005     0.389
   lane gates          8       8  3608     451.0     0.755     0.007     0.883     3.276
   u_write_path       30       6  1572      52.4     0.218     0.017     0.127     0.405
   u_a_collector      24      24  1536      64.0     0.015     0.006     0.007     0.167
   u_writeback        18       5  1070      59.4     0.083     0.007     0.026     0.166
   u_c_collector      24      24   768      32.0     0.029     0.007     0.007     0.082
   u_readout          10       6   535      53.5     0.079     0.004     0.012     0.072
   u_sequencer         8       8   161      20.1     0.075     0.003     0.002     0.006
   u_op_queue          2       2    20      10.0     0.177     0.001     0.003     0.003
   u_status            1       1     8       8.0     0.001     0.000     0.000     0.000

Clock tree by level, 800 MHz (release 1.2's in run 23)::

   branch  level  cells kinds                                  wire fF   pin fF switch mW  total mW
   clk         4      8 BUFx12f 4, BUFx16f 2, BUFx24 1            65.8     61.9     0.041     0.071
   clk         5     41 BUFx6f 17, BUFx12f 15, BUFx3 3            72.2    323.1     0.125     0.216
   clk         6     32 BUFx2 19, BUFx6f 5, BUFx12f 4             78.6    120.0     0.060     0.097
   clk         7     75 BUFx3 51, BUFx8 11, BUFx2 5              121.2    712.0     0.264     0.350
   gated       1    299 BUFx10 217, BUFx6f 29, BUFx8 18         1666.8   3691.2     0.094     0.143
   gated       2    133 BUFx10 44, BUFx6f 22, BUFx8 20           666.1   1138.7     0.194     0.284
   gated       3    170 BUFx6f 90, BUFx8 34, INVx2 13            529.6   1524.1     0.454     0.645
   gate outs   -    189 nets that the gates drive                191.9    351.9

The ungated tree has 156 buffers (191 in release 1.2) and the trees behind
the gates 602 (1,320); at 937.5 MHz 162 (308) and 520 (1,259). Padding, tree
buffers whose one load is another tree cell: 15 buffers and 0.026 mW at
800 MHz, 25 and 0.051 mW at 937.5 MHz, all ahead of the gates or other
buffers in the ungated tree (8 and 0.014 mW in release 1.2's 800 MHz grade).

Insertion by port group
-----------------------

The port skew check's mean insertion of each group against release 1.2's,
SS and FF (window 10 ps)::

   800 MHz    SS: op 263.9 (+7.2)  wr 256.5 (-1.0)  rd 256.3 (-2.4)   FF: op 133.7 (-0.2)  wr 131.8 (-1.1)  rd 131.5 (-1.8)
   937.5 MHz  SS: op 270.1 (-3.3)  wr 274.6 (+0.9)  rd 280.5 (+5.6)   FF: op 140.7 (+3.1)  wr 143.3 (+4.1)  rd 144.1 (-2.7)

The ring group, which the window does not cover, moved by more: 118.5 ps at
SS and 61.1 ps at FF at 800 MHz (99.3 and 51.2 in release 1.2), 64.0 and
33.1 ps at 937.5 MHz (80.0 and 41.7). The spread of each group about its mean
widened (at 800 MHz SS from -6.7/+7.7 ps to -12.7/+24.4 ps for op; at
937.5 MHz the rd group, with three of its five gates trimmed, -16.7/+21.7 ps),
within the check's 5% or 30 ps and sign-off's port skew.

Setup by class
--------------

``make timing-classes CLASS_SLACK_MAX=600`` on each build, flow extraction at
SS (sign-off reads the worst path 21.5 ps better at 800 MHz and 10.1 ps better
at 937.5 MHz)::

   class                 800 MHz                                   937.5 MHz (release 1.2, run 21)
   accumulator loop      +38.4  acc_zero -> s1_term_prod           +41.5  (+36.8)
   P stage               +71.0  b_q -> p_sig                       +32.2  (+42.2)
   ports                 +121.8 wr_valid -> queue_used             +35.2  wr_addr[6] -> queue_wait_read (+58.0)
   macro inputs          +30.8  wb_wr_ctx -> u_bank_cd_1 wen_in    +188.8 (+179.1)
   register-file read    +300.2 u_bank_ab_2 -> b_columns           +268.6 on the macros' read paths (+275.9)
   crossbar/collectors   +246.0                                    +157.2 (+206.0)
   control               +133.5                                    +147.3 (+133.8)
   clock-gate enables    +158.7                                    +209.8 (+217.1)

No input reaches any of the 189 gate enables in either grade. The 800 MHz
grade's macro inputs are its worst class in the flow's timing because its
macros are clocked 78 to 125 ps after the registers that feed them, through
the BUFx8 above; sign-off reads the grade's worst path at +52.3 ps.

The 937.5 MHz grade's macros lead the collectors that take their read data by
9.3 to 16.9 ps (AB row) and 26.0 to 33.5 ps (CD row), in the flow's timing,
against 20 to 30 ps asked; run 24 gives what was tried.

Pictures
--------

``make picture`` on each build: doc/images/final.png and
doc/images/final-937.png (README). The layouts keep release 1.2's outline,
macro rows and pins; the lanes' arithmetic still gathers in the west arm.
