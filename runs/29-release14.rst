29: release run of the compact-outline level, drc windows of seeds 1 to 3, own-check tests, CI
==============================================================================================

``signoff run signoff/sangli_mma.toml -D variant=-compact --release`` ran once
on the build of run 28, from a checkout of commit 77774cd (runs/signoff.csv
as run 28 wrote it, and the level's goals on ``die_area_um2`` and
``power_mw``) beside the locked limits, with 4 threads and its own output
folder (``build-compact/signoff/release``). Its verdict, as printed
(excerpt)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  macros       7 of 7 items passed, 785 s
   PASS  slack        36 of 36 items passed, 1234 s
   PASS  power        4 of 4 items passed, 1802 s
   PASS  ir           2 of 2 items passed, 1926 s
   PASS  drc          3 of 3 items passed, 3205 s
   PASS  mutants      2 of 2 items passed, 3385 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sangli_mma-compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 57 minutes, side by side with the three drc runs below and the
own-check tests. The lock check found the locked files and pending rows
unchanged and the locked limits included; the goals held the tile interval
(264), the locked outline (18,597.5 of 28,494 µm²), the level's outline goal
(at most 18,597.6 µm²) and its power goal (31.375 of at most 31.4 mW); the
record check held every figure within 2% of runs/signoff.csv; the default
mutant draw caught 30 of 30 (one more proved equivalent) and 19 of 20 in the
control logic, leaving survivor 105 (``rtl/mma_tile_sequencer.sv:215``), the
survivor of releases 1.2 and 1.3's default draw; the drc check passed on its
default draw of 41 of the die's 204 windows.

Beside it, the drc check ran on the build with seeds 1, 2 and 3, each with
its own output folder (``signoff run signoff/sangli_mma.toml -D
variant=-compact --only drc --seed N -j 4 --out build-compact/signoff/drc_seedN``).
All three passed with no violation, with 61,571 to 65,929 markers in the 12 or
13 rules that stock blocks break too, which the check does not judge. The
windows checked, placed on the 17 x 12 grid of the die by
``scripts/drc_windows.py`` (column:row from the south-west corner)::

   default: 41 windows
     8:0 9:0 10:0 12:0 14:0 5:1 10:1 14:1 2:2 6:2 7:2 8:2 0:3 2:3 5:3 9:3 13:3 16:3 2:4 3:4 5:4
     9:4 3:5 6:5 7:5 12:5 16:5 3:6 5:6 9:6 10:6 13:6 5:7 6:7 0:8 9:9 1:10 5:10 0:11 3:11 5:11
   seed 1: 41 windows, 12 checked before
     4:0 5:0 3:1 4:1 6:1 7:1 9:1 0:2 1:2 2:2 5:2 12:2 16:2 0:3 3:3 4:3 5:3 8:3 0:4 2:4 6:4
     16:4 2:5 4:5 7:5 1:6 4:6 5:6 9:6 10:6 11:6 1:7 2:7 6:7 9:7 0:8 0:9 1:9 9:9 5:11 9:11
   seed 2: 41 windows, 16 checked before
     2:0 5:0 6:0 9:0 15:0 3:1 7:1 8:1 12:1 15:1 16:1 2:2 8:2 9:2 13:2 4:3 5:3 7:3 12:3 0:4
     2:5 4:5 6:5 7:5 8:5 9:5 13:5 2:6 6:6 8:6 10:6 12:6 14:6 0:7 3:7 5:7 2:8 5:8 6:8 4:10 9:11
   seed 3: 41 windows, 30 checked before
     1:0 2:0 4:0 5:0 8:0 11:0 4:1 7:1 10:1 15:1 16:1 1:2 2:2 5:2 6:2 8:2 9:2 10:2 12:2 13:2
     9:3 16:3 1:4 5:4 7:4 9:4 12:4 0:5 1:5 8:5 10:5 3:6 9:6 12:6 1:7 2:7 7:7 2:8 5:8 5:9 9:11
   106 of 204 windows checked in all

``make GRADE=compact own-check-tests`` on the level's build, from a checkout
of 06629fb, passed all 50 cases, each check shown failing on its spoiled
input against the level's own LEF abstract and insertion reference. Two
mends of the test script came first: from 846f553 it handed the level's
insertion reference to every port skew case, and the two cases without a
grade stopped as unable to run (48 of 50 at 03de9a0); 6d581f4 cleared the
variable but read it from itself, and the tests stopped at those cases;
06629fb reads it once and then clears it. The same script passed all 50 cases
on release 1.3's 800 MHz build (``make own-check-tests``), so the released
grades' tests are as run 26 left them.

CI (``bash .ci/run``) on a clean clone of 6d581f4 with an empty HOME passed
12 of 12 steps in 31 minutes beside the release run and the own-check tests:
the 800 MHz grade's test, function, place, floorplan-check (and its tests),
equivalence and early sign-off, the 937.5 MHz grade's place and early
sign-off, and the compact level's place (117 s), floorplan check (11 s) and
early sign-off (276 s). The commits after 6d581f4 change the own-check test
script and documents only; CI on a clean clone of a74be64, with these records,
passed 12 of 12 steps again in 28 minutes with nothing else running.
