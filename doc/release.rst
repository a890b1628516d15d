Release 1.1
===========

Release 1.1 of Sangli-MMA is the block as built by ``make signoff`` from a
clean checkout of commit b2e9845 (run 17 in ``runs/``), which gave SIGNOFF
PASS with 27 checks passed and 7 not applicable, and passed the
project's own checks. The release run that followed (run 18) gave SIGNOFF
PASS with 29 checks passed. Every figure below comes from run 17.
Release 1.0 (runs 12 and 13) keeps its figures in ``runs/``.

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
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - Release 1.0
     - Release 1.1
   * - Clock
     - 800 MHz at SS
     - setup +58.4 ps
     - setup +58.4 ps
   * - Hold, SS, TT and FF, both modes
     - no negative slack
     - +3.3 ps
     - +10.8 ps at FF, +21.2 ps at TT, +32.9 ps at SS
   * - Sustained tile interval
     - at most 264 cycles
     - 264 cycles
     - 264 cycles
   * - Static IR drop, VDD / VSS
     - at most 2.5%
     - 1.38% / 1.41%
     - 1.38% / 1.41%
   * - Power, sustained workload, SS
     - none stated
     - 33.2 mW
     - 33.2 mW, 20 mW of it in the macros at their estimate
   * - Cells
     - ceiling 100,000
     - 42,319 synthesized, 52,056 placed
     - 42,319 synthesized, 52,316 placed
   * - Outline
     - at most 28,494 µm²
     - 206.928 µm x 137.700 µm
     - the same, L of 23,343 µm²

Changes since release 1.0
-------------------------

The RTL and the outline did not change. The findings below were worked at
their cause, and each is covered by the run or test named.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Finding
     - Change and coverage
   * - Hold margin after routing: +3.3 ps at FF on ``scan_in[4]``, left to the
       parent
     - The routed-database ECO times both modes and repairs hold at FF, port
       paths first, with setup watched at SS (run 15). Sign-off's worst hold
       is now +10.8 ps at FF, +21.2 ps at TT and +32.9 ps at SS in both modes, and
       the worst port path +17.6 ps at FF (``wr_data[88]``) (run 17). The parent no longer needs to time
       any input flat.
   * - Arithmetic special cases not on every lane and product position
     - The ``special`` run puts NaN inputs, invalid products (infinity times
       zero, opposite infinities), infinities against C and the accumulator,
       flushed subnormals and overflow on all eight lanes at both positions,
       and fails if any lane or position misses a case (18 cases,
       :doc:`arithmetic`, section "Special values in the testbench").
   * - Register-file reads, fetch repeats, the ring's answer timing and the
       write interlocks not checked
     - The specification now gives the bank accesses of each op and the
       mask-request timing after a core reset (sections "Bank accesses per
       op" and "Mask request after a core reset"). The register-file model
       counts reads and writes, and every run compares them with those
       counts. The ``core_reset``, ``ring_frame``, ``ordering`` and ``lanes``
       runs reach the answer cadence, a shift straight after an update, the
       AB and CD interlocks with beats at the releasing cycle, and MMA_ZC
       beside MMA with the last slot filled.
   * - Surviving mutants in seven draws
     - Run 16 lists every draw's result with the final testbench. Each
       survivor left has its reason in the specification, section
       "Verification".
   * - 468 registers of the sign-off ``rtl`` check rest on random runs
     - The cause is the form of the synthesized products and sums, for which
       no setting without cost exists (run 14). The equivalence check proves
       the final netlist equal to the RTL at every output and macro pin, in
       ``make signoff`` (``make equivalence-final``).
   * - DRC on more windows
     - The drc check ran with seeds 1 to 3 on the release build, 141 of the
       294 windows with the default draw, no violation (run 18).

Release run
-----------

``signoff run signoff/sangli_mma.toml --release`` ran once on the build of
run 17 (run 18), with runs/signoff.csv as run 17 wrote it. Its verdict, as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sangli_mma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran from a checkout of the same commit beside the locked limits, so that
the lock check compared them; run 17's clean clone had no such folder beside
it, and its lock check was not applicable. The drc check ran again with seeds
1, 2 and 3 on the same build, each on 59 windows, and found no violation; with
the default draw they covered 141 of the die's 294 windows (run 18).

Open items and estimates
------------------------

No check of the sign-off run is open, and signoff/pending is empty. The
following stand as they are.

* The register-file macros have a typical timing view only, derated by 10%,
  and no power data; their paths and the IR drop are estimates, with 2.5 mW
  a macro.
* The chip grid must join the M7 strap ends on the notch edge as well as on
  the outer edges (:doc:`integration`, section "Supply").
* The limits give the block the whole IR-drop limit of 2.5%, while the
  requirements share it between levels; the block uses 1.41%.
* The sign-off ``rtl`` check still leaves 464 registers of the lane
  arithmetic (products, shifts, the three-term add and its leading-zero
  count) to its random runs. Synthesis builds the products in radix-4 digits
  and merged adder trees, and the check's SAT sweep, bounded at 3,000
  conflicts a call, finds no inner equivalences with the arrays and adders
  that Yosys builds from the RTL. The equivalence check's own proof of the
  final netlist covers them (run 14, and in every ``make signoff``).
* Fifteen mutants of the seven draws survive, each in logic that no port
  or access count shows (specification, section "Verification"): lane clock
  gate enables, collector present flags and job done bits that the schedule
  never reaches, the output counter's top bit, and the core's quiet window
  after a ring reset. These reasons come from reading the RTL and the
  schedule; no assertion or formal proof backs them.
* The timing models are judged against the block within +2 ps and -25 ps
  and leave out the paths listed in :doc:`integration`.
