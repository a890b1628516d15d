Release 1.0
===========

Release 1.0 of Sangli-MMA is the block as built by ``make signoff`` from a
clean checkout of commit 8826bef (run 12 in ``runs/``), which gave SIGNOFF
PASS with 28 checks passed and 6 not applicable, and passed the project's own
checks. The release run that followed (run 13) gave SIGNOFF PASS with 29
checks passed. Every figure below comes from run 12.

Contents
--------

The release holds the RTL frozen at commit f9c9c92, the testbench and
reference model, the constraints of the ``func`` and ``shift`` modes, the
synthesis, floorplan, grid, scan, clock tree, routing and ECO scripts, and the
hand-off views that ``make handoff`` builds from them (see :doc:`integration`,
section "Hand-off views"): the GDS, the LEF abstract of the L, Liberty of both
modes at SS and FF, the netlist, SPEF, the SDC, the STIL scan chains and the
stack set-up script.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Release 1.0
   * - Clock
     - 800 MHz at SS
     - setup +58.4 ps
   * - Hold, SS to FF, both modes
     - no negative slack
     - +3.3 ps
   * - Sustained tile interval
     - at most 264 cycles
     - 264 cycles
   * - Static IR drop, VDD / VSS
     - at most 2.5%
     - 1.38% / 1.41%
   * - Power, sustained workload, SS
     - none stated
     - 33.2 mW, 20 mW of it in the macros at their estimate
   * - Cells
     - ceiling 100,000
     - 42,319 synthesized, 52,056 placed
   * - Outline
     - at most 28,494 µm²
     - 206.928 µm x 137.700 µm, L of 23,343 µm²

Release run
-----------

``signoff run signoff/sangli_mma.toml --release`` ran once on the same
checkout and build after run 12 (run 13), with runs/signoff.csv as run 12
wrote it. Its verdict, as printed:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sangli_mma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views were then built again from a clean checkout of commit
d70f8fe, which adds the ``shift`` mode's SDC and the GDS outline check, with
the same layout, and the project's own checks passed on them.

Open items and estimates
------------------------

No check of the sign-off run is open, and signoff/pending is empty. The
following stand as they are.

* The register-file macros have a typical timing view only, derated by 10%,
  and no power data; their paths and the IR drop are estimates, with 2.5 mW
  a macro.
* The worst hold is +3.3 ps at FF, from ``scan_in[4]`` into chain 4, less than
  the 4 to 6 ps by which flat timing at the parent can read worse; the
  parent should time that input flat.
* The chip grid must join the M7 strap ends on the notch edge as well as on
  the outer edges (:doc:`integration`, section "Supply").
* The limits give the block the whole IR-drop limit of 2.5%, while the
  requirements share it between levels; the block uses 1.41%.
* The sign-off ``rtl`` check leaves 468 registers of the lane arithmetic
  (products, shifts, the three-term add and its leading-zero count) and 31
  crossbar bits to random runs. Synthesis builds products in radix-4 digits
  and merged adder trees, and the check's bounded SAT finds no inner
  equivalences with the AND arrays and adders of Yosys. The equivalence
  checker proves the final netlist, with scan, clock tree and hold buffers,
  equal to the RTL at every output and macro pin in 44 s (run 14).
* Five mutants of the sequencer and ring control survive the benches, none
  seen to change a port.
* The timing models are judged against the block within +2 ps and -25 ps
  and leave out the paths listed in :doc:`integration`.
