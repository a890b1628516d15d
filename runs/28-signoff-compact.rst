28: compact-outline level signed off from a clean checkout; released grades rebuilt unchanged
=============================================================================================

``make GRADE=compact signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of
commit 846f553 with an empty HOME and 8 threads, beside the locked limits.
The flow built the level from synthesis to GDS, the hand-off views and the
whole sign-off run::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 38 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  macros       7 of 7 items passed, 57 s
   PASS  lvs          7 of 7 items passed, 258 s
   PASS  electrical   13 of 13 items passed, 277 s
   PASS  slack        36 of 36 items passed, 280 s
   PASS  routing      6 of 6 items passed, 628 s
   PASS  power        4 of 4 items passed, 1021 s
   PASS  drc          3 of 3 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 1109 s
   PASS  mutants      2 of 2 items passed, 1195 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sangli_mma-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(Excerpt; every one of the 28 checks passed.) The goals held the locked
outline (18,597.5 of 28,494 µm²), the tile interval and the power ceiling of
31.5 mW (31.375 mW).

The project's own checks then passed scan shift (16 chains, 880 and 881
flip-flops), SLVT share (3.6%), GDS layers and port skew, and the LEF view
check, but the LEF comparison failed: the committed abstract had been written
from the trial layout of run 27, which carried a VDD pin that commit 846f553
removes (below). The abstract and the insertion reference were written again
from this build (commit 03de9a0; the means moved by at most 1.0 ps from the
trial's), and ``make GRADE=compact own-checks fourstate timing-model-check
equivalence-final`` at 03de9a0 on the same build passed every check: scan
shift, SLVT share, GDS layers, port skew (each group within 0.0 ps of the
reference and its window), LEF view, LEF comparison (2,722 entries), platform,
four-state (both runs), the timing model in both modes at SS and FF (model
slack -8.5 to +0.6 ps from the block's), and the equivalence proof of the
final netlist. ``make GRADE=compact floorplan-check`` on the build: 0
failures, utilization 70.3% (10,710.3 µm² in 15,234.8 µm²) in the window of
68.75 to 71.25%, M6 and M7 straps on 19.6% and 23.1% of the tracks.

Found on the way
----------------

* A clean checkout of d064c76 signed off (SIGNOFF PASS, 28 passed, power
  31.264 mW, setup +61.1 ps, SLVT 2.3%), but the LEF view check failed: one
  VDD pin stood at (99.712, 58.020) µm, at the inner corner, not on an edge.
  The M7 strap there, 99.712 to 100.256 µm, straddles the notch corner's x
  (100.224 µm), so the supply pin script took its north end for the result
  edge and drew a pin inside the L. Such a strap now keeps the end that the
  grid gives it, with no pin, and is fed from the south edge (846f553); no
  strap of the released grades straddles the corner, and their layouts did
  not change (below).
* That change moved the level's placement, and repair then chose more SLVT
  cells (3.6% against 2.3%): setup went from +61.1 to +124.9 ps and power
  from 31.264 to 31.375 mW, leakage from 0.203 to 0.244 mW.
* ``make check-tests`` gave the floorplan check no platform folder, which
  only the 800 MHz grade's build had; it now passes the level's.

Released grades
---------------

Clean clones of 846f553 built the 800 MHz and 937.5 MHz grades to GDS with
8 threads (``make route``, ``make GRADE=937 route``). ``make build-compare``
against the builds of 5c8ebd8 (run 25)::

   800 MHz    same 6_final.def byte for byte (sha256 61dee65ecb04b9f2)
              same 6_final.v byte for byte (sha256 3e268e594aacb255)
              same 6_final.gds with the dates of 256 header records blanked (sha256 ddd02accb49d3585)
   937.5 MHz  same 6_final.def byte for byte (sha256 8db6c00f73e7c9eb)
              same 6_final.v byte for byte (sha256 4a2f163a1e679814)
              same 6_final.gds with the dates of 268 header records blanked (sha256 99b4c3c90e36a176)

So run 25's sign-off and run 26's release runs, drc draws and own-check tests
stand for both grades. Commits after 846f553 change only documents, the
level's own references, goals and records, and a comment in
``flow/grade_compact.mk``, which no released grade reads.

The level against release 1.3's 800 MHz grade
---------------------------------------------

Sign-off's figures of this run and of run 25, the flow's logs, ``make
timing-classes CLASS_SLACK_MAX=600`` (flow extraction at SS, on the trial
copy whose final DEF, netlist and GDS equal this build's) and ``make
power-report``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 800 MHz grade (run 25)
     - compact level (this run)
   * - Outline (box)
     - 206.928 x 137.700 µm, 28,494.0 µm²
     - 167.184 x 111.240 µm, 18,597.5 µm² (-34.7%)
   * - L area; notch
     - 23,343.2 µm²; 82.944 x 62.100 µm
     - 15,234.8 µm²; 66.960 x 50.220 µm
   * - Placed utilization (floorplan check)
     - 46.0% (10,736.5 µm²)
     - 70.3% (10,710.3 µm²)
   * - Global route overflow (first route; after repair)
     - none; none
     - 6 gcell edges 1 to 2 tracks over the adjusted capacity, all with free
       tracks (five below the first CD bank, one in the CD channel); none.
       Tightest area at the first CD bank's pin side, 114%
   * - Wire length
     - 351,352 µm
     - 335,209 µm
   * - Setup, SS, func (sign-off)
     - +52.3 ps
     - +124.9 ps
   * - Setup by class, SS (flow): loop, P stage, ports
     - +38.4, +71.0, +121.8 ps
     - +120.6, +122.8, +124.2 ps
   * - macro inputs, register-file read, crossbar, control, gate enables
     - +30.8, +300.2, +246.0, +133.5, +158.7 ps
     - +204.8, +295.3, +244.1, +178.1, +175.7 ps
   * - Macro clocks against their collectors (flow)
     - 78 to 125 ps late
     - 83 to 116 ps late
   * - Hold, both modes, FF / TT / SS (sign-off)
     - +10.3 / +19.7 / +27.5 ps
     - +10.2 / +19.7 / +24.0 ps
   * - Mean insertion op, wr, rd, ring at SS
     - 263.9, 256.5, 256.3, 118.5 ps
     - 250.7, 254.3, 245.3, 76.2 ps
   * - The same at FF
     - 133.7, 131.8, 131.5, 61.1 ps
     - 125.8, 129.5, 126.0, 39.3 ps
   * - Clock slew at the pins, TT (limit 60 ps)
     - 35.8 ps
     - 33.6 ps
   * - Power at the workload, SS
     - 31.411 mW (cells 11.411)
     - 31.375 mW (cells 11.375), leakage 0.244 mW
   * - by class: combinational, flip-flops (lane, register gates, ungated)
     - 4.003; 3.276, 1.291, 0.562 mW
     - 4.189; 3.241, 1.302, 0.561 mW
   * - clock tree (behind gates, from clk, macro buffers), hold buffers
     - 1.072, 0.645, 0.145; 0.316 mW
     - 1.012, 0.536, 0.146; 0.286 mW
   * - Static IR drop, VDD / VSS
     - 1.36% / 1.40%
     - 1.59% / 1.54%
   * - Strap share, M6 / M7 (own check)
     - 19.6% / 23.5%
     - 19.6% / 23.1%
   * - SLVT share (own check)
     - 2.0%
     - 3.6%
   * - Cells: synthesized, placed
     - 41,338; 51,637
     - 41,338; 50,593
   * - Hold buffers of the ECO, func + shift
     - 331 + 8
     - 327 + 20

The picture of the routed level is ``doc/images/final-compact.png``, of the
placement ``doc/images/placed-compact.png``, both drawn from this build by
``flow/image.tcl`` and scaled as ``make GRADE=compact picture`` does.
