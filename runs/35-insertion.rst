35: port clock insertion set on the routed layout, two levels built again and signed off (release 1.8)
=========================================================================================================

Release 1.7's layouts of ``sangli_mma-937``, ``sangli_mma-compact`` and
``sangli_mma-937-compact`` failed the project's port skew check: the clock
trees that the repaired RTL's placements gave moved the port groups' mean
clock insertion outside the 10 ps window around each level's reference (run
34). This run finds the cause, changes the flow so that the insertion is set
on every build rather than by settings chosen for one placement, and builds and
signs off two of the three levels again; the compact level did not close. ``sangli_mma`` was within 3.6 ps and is not
built again: the new step leaves a clock within 5 ps of its reference as it
is.

Cause
-----

The clock trees were read level by level from the root (all figures at SS,
release 1.7's routed layouts):

* ``sangli_mma-937``: the tree builder made one more branching level at the top
  than in release 1.3's layout (4 buffers at the third level became 12, the
  first clock gates moved from the fourth level to the fifth), 802 buffers
  against 678. Every group came 13 to 29 ps late.
* ``sangli_mma-compact``: the ``ring_clk`` registers lie 55 µm from the ring
  clock mux, and the tree put a BUFx3 halfway, 41.7 ps of the path; the ring
  group came 44 ps late.
* ``sangli_mma-937-compact``: the tree came 18 to 21 ps early.

The grade's clock trims (the ``rd`` group's trim and the macro clock taps) were
chosen for release 1.3's placement, and nothing checked the insertion before
sign-off. The tree builder's insertion moves by tens of ps with small changes:
clock-tree stage trials on release 1.7's placement of ``sangli_mma-937`` (sink
cluster size, cluster span, buffer spacing, root and tree cells, skew limit)
moved the groups' means by -39 to +26 ps, not in one direction with any one
setting, and the offset between the tree stage's estimate and the routed
layout was -15 to -30 ps depending on the level. No setting chosen ahead of the
tree can hold a 10 ps window.

What changed in the flow
------------------------

* ``flow/eco_insertion.tcl`` (7a37adc, 722f07d), a step of ``make route`` on the
  routed database before the hold ECO. It runs the port skew check itself on
  the database (a DEF and SPEF written in the step), so that it works on the
  check's own figures. For each clock whose groups are more than 5 ps off their
  reference, it times every cell of a list of eight buffers inserted at the
  clock port, ranks the chains of up to three of them by their summed delays,
  times the best eight as chains, and inserts the one that leaves the worst
  group nearest its reference at SS and FF (none if no chain improves on the
  routed figure). Only the chain's nets and the port's net are routed again.
  The build stops if any group stays more than 10 ps off, the check's window.
  A chain can only add delay, so each level's tree must come out early or
  within the window.
* ``scripts/port_groups.tcl`` (296984c): the groups, the reference's reader and
  the measurement moved out of the check, unchanged, so that the check and
  the step share them. The check gave the same figures on release 1.7's
  fast compact layout before and after the move.
* ``sangli_mma-937`` and ``sangli_mma-compact``: sink clusters of at most 30 µm
  (``CTS_ARGS`` in their settings files), which gave earlier trees than the
  builder's own clusters in the trials above, on the routed layouts too.
* Both compact levels: the ring clock's registers are driven by one BUFx16f at
  their centre, fed from the ring clock mux (``CLOCK_ONE_BUFFER`` in
  ``flow/compact_outline.mk``, ``flow/post_cts.tcl``). It came to that in two
  steps. With the buffer beside the mux, a BUFx16f left the compact level's
  ring group 10.0 ps early at SS and 0.9 ps late at FF, and a chain, which
  adds about twice as much at SS as at FF, could bring it no nearer than
  9.5 ps. A BUFx10 there (c3b36bc) gave -6.5 / +1.4 ps with no chain, and the
  port skew check passed, but the record sign-off run failed its clocks check:
  35 ring clock pins over the 60 ps slew limit at TT, the worst
  ``u_ring_reset.stage1`` at 67.6 ps, at the end of the 55 µm wire. The buffer
  now stands at the registers' centre, so that its own wires are short, and
  the mux drives the long wire to it (a35def1).
* The first version of the step read a chain's delay on the worst path from
  the group's inputs, which for the ring group ended at a register of the
  other clock. Crossings are timed without clock latency, so every chain read
  as 0.0 ps and the fast compact level's build stopped with the ring group
  21.8 ps off (commit ff62d0d). The step now reads it on a path from the
  group's inputs to a register of the group's own clock (722f07d).

Builds
------

Each level was built from a clean clone at 8 threads. ``sangli_mma-937`` at
ff62d0d; the later commits change the step's probe (722f07d), which the
grade's ``clk`` also takes from a ``clk`` path, and the ring clock's one
buffer, which the grade does not set, but a build of it at a later commit was
stopped before it finished, so its layout is ff62d0d's. ``sangli_mma-937-compact``
at a35def1. ``sangli_mma-compact`` did not close:

* at ff62d0d the step stopped the fast compact level's build, with the ring
  group 21.8 ps off (the probe fault above);
* at c3b36bc (ring clock buffer a BUFx10 beside the mux) the port skew check
  passed (op +5.8 / +5.1, wr +3.5 / +1.9, rd +0.9 / -1.1, ring -6.5 / +1.4 ps
  at SS / FF) and sign-off failed only its clocks check on the ring clock's
  slew (35 pins over 60 ps at TT, 67.6 ps at worst);
* at a35def1 (a BUFx16f at the registers' centre) the ``clk`` tree came out
  with op at +11.1 ps at SS, rd +7.7 and wr +1.1, and the ring group at
  +14.3 ps at SS and +8.3 ps at FF. No chain can lower a mean, and the step
  stopped the build: ``[ERROR FLW-0947] insertion: clk is 11.1 ps off its
  reference with no chain, over the limit of 10.0 ps``.

The compact level therefore keeps its release 1.7 layout and its pending
row. The ``clk`` groups' means of its 30 µm-cluster trees were +8.2, +5.7 and
+11.1 ps at worst in three builds that differ only below the ring clock, so
that tree is too near the window's upper edge to close with a delay that can
only be added; an earlier ``clk`` tree for this level, and a ring clock drive
that keeps both its slew and its SS-to-FF ratio, are still to be found.

The new step on release 1.7's routed layout of ``sangli_mma`` (before its hold
ECO) found every group within 3.6 ps and left the database as it was: ``clk:
every group within 3.6 ps of the reference (band 5.0 ps), no chain``.

.. list-table:: The insertion step on each signed-off level (eco_insertion.log; SS / FF, ps against the reference)
   :header-rows: 1

   * - Level
     - As routed
     - Chain
     - Port skew check on the final layout
   * - ``sangli_mma-937``
     - op +2.4 / +4.4, wr -8.4 / -3.4, rd +7.4 / +0.9
     - none (no chain nearer)
     - op +2.4 / +4.4, wr -8.4 / -3.4, rd +7.4 / +0.9: PASS
   * - ``sangli_mma-937-compact``
     - op -19.5 / -16.9, wr -21.4 / -10.4, rd -21.4 / -16.9; ring +1.7 / +0.6
     - ``clk``: two BUFx4f, SLVT (24.5 / 15.5 ps); ``ring_clk``: none
     - op +5.5 / -1.3, wr +4.9 / +5.8, rd +3.7 / -1.3, ring +1.7 / +0.6: PASS

A weakness of the port skew check
---------------------------------

The check times both corners in one session of the open timer. Read in a
session with the FF corner alone, which is how sign-off times a corner, the
``op`` group of release 1.7's fast compact layout has a mean of 148.0 ps at
FF, against the check's 142.3 ps; the router's timer gives 148.0 ps with
both corners loaded, and SS agrees in all three to 0.1 ps. The clock port's
net reads 1.3 fF in the two-corner session against 1.5 fF alone, so the
difference lies in how the two-corner session reads the fast corner. The
references were measured by the same check, so the check compares like with
like, and the insertion step works on the check's figures. The FF figures in
the integration notes are the check's; a parent that times the block one
corner a session should expect the FF means about 5 ps later. The check was
not changed in this run, and the references were not measured again.

Sign-off
--------

``make GRADE=... signoff SIGNOFF_FLAGS=--record`` on each build, with the
locked limits and the level's configuration; the hand-off views were written
one mode and corner a session. ``runs/signoff.csv`` holds the recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sangli_mma-937`` (ff62d0d)
     - ``sangli_mma-937-compact`` (a35def1)
   * - Sign-off
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - Setup slack, SS
     - +44.9 ps
     - +47.9 ps
   * - Hold slack, FF / TT / SS
     - +10.3 / +18.4 / +28.3 ps
     - +10.3 / +19.8 / +28.1 ps
   * - Power, sustained workload, SS
     - 33.850 mW (goal 33.9 mW), clock 2.496 mW
     - 33.510 mW (goal 33.6 mW), clock 2.312 mW
   * - Static IR drop, VDD / VSS
     - 1.57% / 1.56% (goal 1.6%)
     - 1.74% / 1.66% (goal 1.8%)
   * - Cells placed, SLVT share
     - 51,822, 5.9%
     - 51,446, 5.7%
   * - Own checks
     - all pass: port skew, scan shift, SLVT share, GDS layers, LEF view and
       abstract, platform, four-state, timing models, final equivalence
     - all pass, the same checks

The 937.5 MHz grade's 30 µm clusters cost no power against release 1.7's tree
(clock 2.496 mW against 2.494 mW); its setup slack fell from +52.0 to +44.9 ps.
The compact level's record run of the c3b36bc build (ring buffer a BUFx10
beside the mux) is in ``runs/runs.csv``: SIGNOFF FAIL on clocks, 27 checks
passed, 31.269 mW.
