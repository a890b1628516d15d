31: 937.5 MHz grade on the compact outline signed off from a clean checkout; released levels rebuilt unchanged
=============================================================================================================

``make GRADE=937-compact signoff SIGNOFF_FLAGS=--record`` ran in a clean
clone of commit b7b7f81 with an empty HOME and 8 threads. It built the level
from synthesis to GDS (synthesis for the level reads the 937.5 MHz grade's RTL
and settings), the hand-off views, the whole sign-off run and the project's
own checks, in 57 minutes, beside the released levels' rebuilds and drc
draws (run 32). The flow gave trial T2's layout of run 30 byte for byte
(final DEF sha256 9ddb3da249d7f72c, netlist 6646a4b8dcf60366). Sign-off's
verdict, as printed (excerpt)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  macros       7 of 7 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 312 s
   PASS  electrical   13 of 13 items passed, 360 s
   PASS  slack        36 of 36 items passed, 374 s
   PASS  routing      6 of 6 items passed, 1164 s
   PASS  power        4 of 4 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1452 s
   PASS  drc          3 of 3 items passed, 1528 s
   PASS  mutants      2 of 2 items passed, 1737 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=18598 cell_area_um2=9002.4 wire_length_um=3.2446e+05 power_mw=33.515 period_ns=1.0666 setup_slack_ns=0.0561 hold_slack_ns=0.01008 ...
   SIGNOFF PASS sangli_mma-937-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every one of the 28 checks passed. The goals items, as the report gives them::

   bench_tile_cycles | 264 (at most 264)
   die_area_um2      | 18598 (at most 28494)
   period_clk_ns     | 1.0666 (at most 1.0666)
   power_mw          | 33.515 (at most 33.6)
   die_area_um2      | 18598 (at most 18598)
   ir_drop_pct       | 1.6963 (at most 1.8)

The default mutant draw left survivor 105 (``rtl/mma_tile_sequencer.sv:215``),
the survivor of every release's default draw. The IR check's logs give 1.70%
on VDD (10.7 mV) and 1.64% on VSS, within the block's 1.8% of the compact
outline's split (the specification, section "Fast compact level").

The project's own checks then passed on the same build, as the make target
ran them::

   scan shift: 60 s, PASS            (16 chains: 14 of 881, 2 of 880 flip-flops)
   slvt share: 6.1% against at most 32%: PASS
   gds layers: PASS                   (no shape above M7)
   port skew: 8 groups measured, 0 failed: PASS
                                      (each group's mean within 0.0 ps of doc/port_insertion_937_compact.csv)
   lef view: PASS
   lef compare: build-937-compact/handoff/sangli_mma.lef against doc/lef_abstract_compact.txt: 648 pins in the view, 648 in the reference
   lef compare: PASS, 2722 entries equal (outline, pins, layers)
   platform: PASS
   fourstate: PASS                    (RTL and final netlist)
   timing model: func SS PASS, model slack -17.7 to +2.0 ps from the block's (limits -25.0 and +2.0), faults: 0
   timing model: func FF PASS, model slack -6.4 to +0.4 ps from the block's (limits -25.0 and +2.0), faults: 0
   timing model: shift SS PASS, model slack -17.7 to +2.0 ps from the block's (limits -25.0 and +2.0), faults: 0
   timing model: shift FF PASS, model slack -6.4 to +0.3 ps from the block's (limits -25.0 and +2.0), faults: 0
   equivalence: PASS                  (final netlist against the RTL, scan_en held at 0)

The SS views' widest difference, +2.0 ps, stands at the check's upper limit
and passes. ``make GRADE=937-compact floorplan-check`` on the build: 0
failures, utilization 70.5% (10,737.6 µm² in 15,234.8 µm²) within 68.75 to
71.25%, M6 and M7 straps on 19.6% and 23.1% of the tracks.

Released levels
---------------

The builds of release 1.3 (5c8ebd8) and release 1.4 (846f553) were not on
this machine, so clean clones of those two commits built them again to GDS
with 8 threads (``make route``, ``make GRADE=937 route``, ``make GRADE=compact
route``); their final DEF and netlist hashes are those that runs 28 and 30
recorded for the release builds. A clean clone of b7b7f81, the commit of the
record run, whose shared scripts and settings are those of 1c58e0d (the last
commit that changes one), built the three released levels the same way, and
``make build-compare`` held each to its release commit's build::

   800 MHz     same 6_final.def byte for byte (sha256 61dee65ecb04b9f2)
               same 6_final.v byte for byte (sha256 3e268e594aacb255)
               same 6_final.gds with the dates of 256 header records blanked (sha256 ddd02accb49d3585)
   937.5 MHz   same 6_final.def byte for byte (sha256 8db6c00f73e7c9eb)
               same 6_final.v byte for byte (sha256 4a2f163a1e679814)
               same 6_final.gds with the dates of 268 header records blanked (sha256 99b4c3c90e36a176)
   compact     same 6_final.def byte for byte (sha256 3f15e8209c6abf76)
               same 6_final.v byte for byte (sha256 600d99135f363ee1)
               same 6_final.gds with the dates of 241 header records blanked (sha256 614082e1749f31b3)
   build compare: PASS, 0 of 3 files differ or are missing (each)

So the sign-off records of runs 25, 26, 28 and 29 stand for the released
levels. Each took 5 to 10 minutes, one after another, beside the record run.

The level against the large 937.5 MHz grade and the compact 800 MHz level
-------------------------------------------------------------------------

Sign-off's figures of this run and of runs 25 and 28; the flow's logs and
``make floorplan-check`` of the rebuilds above (the large grade's and the
compact level's layouts equal their release builds); ``make timing-classes
CLASS_SLACK_MAX=600`` (flow extraction at SS) and ``make power-report`` on
this build, and those of runs 25 and 28 for the others.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``sangli_mma-937`` (run 25)
     - ``sangli_mma-compact`` (run 28)
     - ``sangli_mma-937-compact`` (this run)
   * - Clock, func
     - 1.0666 ns
     - 1.25 ns
     - 1.0666 ns
   * - Outline (box); L
     - 28,494.0 µm²; 23,343.2 µm²
     - 18,597.5 µm²; 15,234.8 µm²
     - 18,597.5 µm²; 15,234.8 µm² (the compact level's LEF abstract)
   * - Placed utilization (floorplan check)
     - 46.2% (10,794.5 µm²)
     - 70.3% (10,710.3 µm²)
     - 70.5% (10,737.6 µm²)
   * - Global route overflow: first routes; left over
     - 8,965 tracks on 5,830 edges; the last pass one track on one edge,
       tightest area 116%
     - 15,244 tracks on 9,108 edges; 6 edges 1 to 2 tracks over, all with
       free tracks, none after repair; tightest 114%
     - 11,565 tracks on 7,836 edges; 4 edges one track over, 2 after
       repair, all with free tracks; tightest 113% at (102.6, 47.9) to
       (104.9, 50.2) µm, the first CD bank's pin side by the inner corner
   * - Wire length (sign-off)
     - 330,683 µm
     - 335,209 µm
     - 324,463 µm
   * - Setup, SS, func (sign-off)
     - +42.3 ps
     - +124.9 ps
     - +56.1 ps
   * - Setup by class, SS (flow): loop, P stage, ports
     - +41.5, +32.2, +35.2 ps
     - +120.6, +122.8, +124.2 ps
     - +102.9, +115.1, +47.8 ps (``wr_addr[6]`` to
       ``u_write_path.queue_base[1][4]``)
   * - macro inputs, register-file read, crossbar, control, gate enables
     - +188.8, +268.6, +157.2, +147.3, +209.8 ps
     - +204.8, +295.3, +244.1, +178.1, +175.7 ps
     - +219.6, +288.5 (read path, per macro), +168.7, +147.8, +202.1 ps
   * - Macro clocks against their collectors (flow)
     - AB 9.3 to 16.9 ps ahead, CD 26.0 to 33.5 ps ahead
     - 83 to 116 ps late
     - AB 43.0 to 62.6 ps ahead, CD 32.5 to 71.1 ps ahead
   * - Hold, both modes, FF / TT / SS (sign-off)
     - +10.1 / +13.7 / +16.4 ps
     - +10.2 / +19.7 / +24.0 ps
     - +10.1 / +19.1 / +23.8 ps
   * - Mean insertion op, wr, rd, ring at SS
     - 270.1, 274.6, 280.5, 64.0 ps
     - 250.7, 254.3, 245.3, 76.2 ps
     - 302.2, 304.9, 300.0, 83.3 ps
   * - The same at FF
     - 140.7, 143.3, 144.1, 33.1 ps
     - 125.8, 129.5, 126.0, 39.3 ps
     - 158.5, 153.6, 159.4, 44.3 ps
   * - Clock slew at the pins, TT (limit 60 ps)
     - 33.2 ps
     - 33.6 ps
     - 39.8 ps
   * - Port skew, sign-off, SS
     - 40.6 ps of 53.3
     - not recorded in run 28
     - 27.0 ps of 53.3
   * - Power at the workload, SS
     - 33.275 mW (cells 13.275), leakage 0.318 mW
     - 31.375 mW (cells 11.375), leakage 0.244 mW
     - 33.515 mW (cells 13.515), leakage 0.467 mW
   * - by class: combinational, flip-flops (lane, register gates, ungated)
     - 4.826; 3.870, 1.476, 0.655 mW
     - 4.189; 3.241, 1.302, 0.561 mW
     - 5.079; 3.807, 1.483, 0.656 mW
   * - clock tree (behind gates, from clk, macro buffers), hold buffers
     - 1.189, 0.776, 0.181; 0.182 mW
     - 1.012, 0.536, 0.146; 0.286 mW
     - 1.230, 0.797, 0.182; 0.170 mW
   * - Clock network (sign-off's ``clock_power_mw``)
     - 2.229 mW
     - not recorded in run 28
     - 2.286 mW
   * - Static IR drop, VDD / VSS (block's share of the split: 1.8%)
     - 1.50% / 1.52%
     - 1.59% / 1.54%
     - 1.70% / 1.64%
   * - The same with each macro at 2.93 mW (study configuration)
     - 1.66% / 1.65% on release 1.2's layout (run 21)
     - not run
     - 1.83% / 1.77% at 36.955 mW (run 32)
   * - Strap share, M6 / M7 (floorplan check)
     - 19.6% / 23.5%
     - 19.6% / 23.1%
     - 19.6% / 23.1%
   * - SLVT share (own check)
     - 3.8%
     - 3.6%
     - 6.1%
   * - Cells: synthesized, placed
     - 41,695; 50,236
     - 41,338; 50,593
     - 41,695; 51,027
   * - Hold buffers of the ECO, func + shift
     - 256 + 4
     - 327 + 20
     - 298 + 11

Placed cells count the final DEF's components less taps, fill, decaps and the
eight macros. The large grade's ECO figures come from its rebuild above.

Reading. On the compact outline the 937.5 MHz netlist fills 70.5% of the L,
0.2 points above the compact 800 MHz level, with 1.9% less wire than the large
layout. Its worst setup class is the ports (+47.8 ps, ``wr_addr[6]`` from the
notch's west edge into the write path's queue registers in the east arm),
12.6 ps above the large layout's, and the loop and P stage stand 61 and 83 ps
above theirs: repair keeps 40 ps of setup here against 20 ps there (run 30),
for 2.3 points more SLVT and 0.149 mW more leakage. Sign-off reads the worst
path at +56.1 ps, 13.8 ps above the large grade. Hold closed at 10.1 ps at FF
after an ECO of 309 buffers, between the large grade's 260 and the compact
800 MHz level's 347. The macros are clocked ahead of their collectors in both
rows, as in the large grade, and every macro read path keeps at least
+288.5 ps. The port groups' clock comes 20 to 32 ps later at SS than in the
large grade and 51 to 55 ps later than in the compact 800 MHz level. Power is
0.240 mW above the large grade's (cells' combinational 0.253 mW more, clock
tree 0.063 mW more, hold buffers 0.012 mW less) and 0.215 mW above the
33.3 mW aim; the level's goal holds 33.6 mW. IR rose by 0.11 / 0.10 points
over the compact 800 MHz level's, within the block's 1.8%.

The picture of the routed level is ``doc/images/final-937-compact.png``, of
the placement ``doc/images/placed-937-compact.png``, both drawn from this
build by ``make GRADE=937-compact picture``.
