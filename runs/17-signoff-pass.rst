17: make signoff from a clean checkout, release 1.1 build
=========================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of commit
b2e9845 with an empty build folder and an empty HOME: platform, synthesis,
placement, routing, the hold ECO of both modes, the hand-off views, the whole
sign-off run and the project's own checks, the equivalence proof of the final
netlist among them. Flow and views took about 9 minutes, the sign-off run 35,
and the whole ``make signoff`` 58, with the mutant draws of run 16 and three
drc runs sharing the machine. The clone had no sibling folder holding the
lock, so the lock check had nothing to compare; the release run (run 18) ran
it.

::

   PASS  slack        36 of 36 items passed, 691 s
   PASS  routing      6 of 6 items passed, 836 s
   PASS  rtl          7 of 7 items passed, 887 s
   PASS  power        4 of 4 items passed, 1520 s
   PASS  ir           2 of 2 items passed, 1752 s
   PASS  gatesim      24 of 24 items passed, 1955 s
   PASS  drc          3 of 3 items passed, 2003 s
   PASS  mutants      2 of 2 items passed, 2090 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=42319 die_area_um2=28494 cell_area_um2=9224.4 power_mw=33.199
            setup_slack_ns=0.058404 hold_slack_ns=0.010783 ...
   SIGNOFF PASS sangli_mma: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed in the same ``make signoff``: all 16 chains
shifted in the order and polarity of the STIL view, SLVT 3.7%, no shape above
M7 and the GDS on the outline, port registers within 7.7 ps of their group's
mean clock arrival, the LEF view read back, the stack against the kit, no
unknown control output after reset on the RTL and the final netlist, the four
timing views within -17.8 ps and +0.3 ps of the block's own port slacks
(limits -25 ps and +2 ps), and the final netlist proved equal to the RTL::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
   mode replace, with registers free (not paired one to one), assuming inputs
   held at constants: scan_en=0; ...
   equivalence: PASS

Before and after
----------------

Release 1.0 is run 12; the layout differs only by the hold buffers of run 15.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 17
   * - Setup, func SS
     - +58.4 ps
     - +58.4 ps
   * - Hold, FF, both modes
     - +3.3 ps
     - +10.8 ps
   * - Hold, TT, func / shift
     - +5.4 ps / +6.3 ps
     - +21.2 ps / +21.2 ps
   * - Hold, SS, func / shift
     - +8.8 ps / +12.7 ps
     - +32.9 ps / +32.9 ps
   * - Worst hold path
     - ``scan_in[4]`` into chain 4
     - ``b_columns[3899]`` to ``b_columns[3963]`` SI
   * - Output hold, FF
     - +52.1 ps
     - +52.5 ps
   * - Placed cells, taps, fill and decap aside
     - 52,056
     - 52,316
   * - Cell area
     - 9,205.3 µm²
     - 9,224.4 µm²
   * - Wire length
     - 344,461 µm
     - 345,058 µm
   * - Power, sustained workload, SS
     - 33.19 mW
     - 33.20 mW
   * - IR drop, VDD / VSS
     - 1.38% / 1.41%
     - 1.38% / 1.41%
   * - Registers proved by the ``rtl`` check
     - 13,630 of 14,094
     - 13,630 of 14,094, the rest proved by the equivalence check
   * - Mutants, default draw, all / control
     - 30 of 30 / 15 of 20
     - 30 of 30 / 19 of 20
   * - Router markers, sign-off routing rules
     - 0
     - 0

The record check was not applicable in this run, since ``--record`` wrote
runs/signoff.csv afresh; hold, cell area, power and wire length changed there.
