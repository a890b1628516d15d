20: the 937.5 MHz grade synthesized and laid out
================================================

The grade was synthesized at 1.0666 ns with RVT, LVT and SLVT cells open, as
the 800 MHz grade is, and laid out on the frozen floorplan with the same pins,
macro rows, grid and flow. Synthesis met the period by its layout estimate,
with fewer cells than at 1.25 ns and a little more SLVT:

::

   top sangli_mma
   cells 42020
   registers 14094
   cell_area_um2 7313.0
   slvt_share_pct 4.1
   worst_slack_ps 2.8

Three layouts followed (``make GRADE=937 route``, 8 threads), each timed by
the flow's ECO report at SS and by ``make GRADE=937 timing-classes``. The RTL
did not change. No class of run 19 failed once synthesis had the new period,
so none needed the RTL changes that the specification allows.

.. list-table::
   :header-rows: 1

   * - Layout
     - Macro clock
     - Setup, SS
     - Worst path
     - Macros ahead of the collectors
   * - 1
     - beside the nearest leaf buffer, BUFx16f
     - +21.6 ps
     - loop, ``s1_term_prod`` to ``s2_lead_zeros``
     - -92 to -134 ps (late)
   * - 2
     - three buffers up the tree, BUFx10
     - +5.4 ps
     - ``wr_addr[6]`` to ``u_write_path.wr_ready``
     - 6 to 17 ps
   * - 3
     - three buffers up the tree, BUFx12f, repair keeps 20 ps of setup
     - +36.8 ps
     - loop, ``s1_term_prod[0]`` to ``s2_lead_zeros[1]``
     - 21 to 37 ps

In the first layout each macro's clock buffer sat beside its nearest leaf
buffer, as in the 800 MHz grade. That leaf is six buffers deep, behind a BUFx2
(``clkbuf_7_136__f_clk``, 302 ps), so a stronger buffer changed nothing and
the macros stayed 90 to 130 ps behind the collectors. Trying each depth and
cell on that clock tree (placement parasitics) put the macros 29 to 49 ps
ahead when fed three buffers up through a BUFx16f or BUFx12f, and 15 to 34 ps
ahead through a BUFx10. Routed, the BUFx10 gave only 6 to 17 ps, and the
write port's path into ``wr_ready`` came out at +5.4 ps, its budget counting
from a register 65 ps after the clock of ``wr_ready``. The third layout takes
the BUFx12f and lets repair after the clock tree keep 20 ps of setup
(``SETUP_SLACK_MARGIN``), because sign-off picks the port budgets' reference
register on its own parasitics.

The third layout's endpoints by class, against run 19 (release 1.1's layout
at the new period):

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack, run 19
     - Failing, run 19
     - Worst slack, layout 3
   * - accumulator loop
     - -157.8 ps
     - 435
     - +36.8 ps
   * - P stage
     - -134.9 ps
     - 50
     - +42.2 ps
   * - control
     - -105.4 ps
     - 3
     - +133.8 ps
   * - macro inputs
     - -69.4 ps
     - 9
     - +179.1 ps
   * - ports
     - -66.7 ps
     - 49
     - +58.0 ps
   * - register-file read (from the macros)
     - +90.5 ps
     - 0
     - +275.9 ps
   * - crossbar and collectors
     - +128.0 ps
     - 0
     - +206.0 ps
   * - clock-gate enables
     - +146.6 ps
     - 0
     - +217.1 ps

The collectors' worst paths now start at the sequencer's bank selects, so the
class of paths that start at a macro is empty under 300 ps; the table gives
the macro read paths' own worst slack from the clock lines below.

::

   timing classes: macro clock u_bank_ab_0.u_ram read path: macro 218.9 ps, register 255.8 ps, macro early by 36.9 ps, slack 299.0 ps
   timing classes: macro clock u_bank_ab_2.u_ram read path: macro 230.5 ps, register 255.8 ps, macro early by 25.3 ps, slack 275.9 ps
   timing classes: macro clock u_bank_cd_3.u_ram read path: macro 232.9 ps, register 253.8 ps, macro early by 20.9 ps, slack 461.9 ps
   timing classes: macro clock u_bank_cd_0.u_ram input path: macro 190.0 ps, register 331.7 ps, macro early by 141.7 ps, slack 179.1 ps

   eco: func mode, 258 hold buffers, 516 nets routed again
   eco: func mode, hold 12.0 ps at FF, setup 36.8 ps at SS after
   eco: shift mode, 7 hold buffers, 14 nets routed again
   eco: shift mode, hold 12.1 ps at FF, setup 1131.3 ps at SS after

The clock figures are read from each macro's worst path, launch at the late
derate and capture at the early one, as the path sees them. Two macros
(``u_bank_ab_0`` at 36.9 ps and ``u_bank_cd_0`` at 32.5 ps) are a little
more than 30 ps ahead, since the three feeds sit on different branches.

The final netlist has 5.5% SLVT (2,799 of 50,863 cells), against 3.7% in
release 1.1. The loop registers took most of the faster flip-flops: of
1,848 S1, S2 and accumulator flip-flops, 393 are LVT and 42 SLVT, against
50 and 9 in release 1.1; the collectors and crossbar have 37 of 7,184.

Not measured here: sign-off's own timing, which is run 21's.
