18: release run and drc windows of seeds 1 to 3
===============================================

``signoff run signoff/sangli_mma.toml --release`` ran once on the build of run
17, from a checkout of the same commit (b2e9845) beside the locked limits, so
that the lock check compared them, with runs/signoff.csv as run 17 wrote it.
It took 40 minutes with 8 threads. Its verdict, as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2295 s
   PASS  mutants      2 of 2 items passed, 2386 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sangli_mma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 17's (setup +58.4 ps, hold +10.8 ps, 33.2 mW, 42,319
cells), and its default mutant draw left the same survivor (105).

The drc check runs the deck on 59 of the die's 294 windows, drawn by a seed.
On the same build it ran with seeds 1, 2 and 3, each with its own output
folder (``signoff run signoff/sangli_mma.toml --only drc --seed N``), while
the release run was going. Each passed with no violation, with 92,000 to
97,000 markers in the 12 rules that stock blocks break too, which the check
does not judge.

::

   PASS  drc          3 of 3 items passed, 3082 s     (seed 1)
   PASS  drc          3 of 3 items passed, 3132 s     (seed 2)
   PASS  drc          3 of 3 items passed, 3236 s     (seed 3)

``scripts/drc_windows.py`` places each window's clip on the 21 x 14 grid of the
die, by the centre of its window-sized layers, and lists them as column:row
from the south-west corner. The default draw (runs 17 and 18) and the three
seeds together checked 141 of the 294 windows. None lies in the notch, which
holds no layout.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Draw
     - Windows
     - New
     - Windows checked
   * - default
     - 59
     - 59
     - 8:0 9:0 10:0 12:0 14:0 17:0 5:1 10:1 14:1 17:1 18:1 2:2 5:2 6:2 7:2 8:2
       12:2 0:3 2:3 4:3 10:3 16:3 2:4 3:4 4:4 9:4 10:4 16:4 3:5 6:5 7:5 12:5
       16:5 3:6 5:6 9:6 10:6 17:6 5:7 6:7 7:7 8:7 10:7 14:7 15:7 0:8 2:8 4:8
       7:8 1:9 2:9 3:9 8:9 1:10 3:10 11:10 3:11 4:11 5:13
   * - seed 1
     - 59
     - 42
     - 4:0 5:0 17:0 3:1 4:1 6:1 7:1 9:1 1:2 2:2 5:2 10:2 12:2 16:2 17:2 18:2
       3:3 4:3 5:3 11:3 15:3 0:4 2:4 6:4 11:4 15:4 16:4 17:4 2:5 4:5 7:5 10:5
       11:5 1:6 4:6 5:6 9:6 10:6 11:6 19:6 1:7 2:7 3:7 6:7 9:7 18:7 0:8 11:8
       1:9 4:9 9:9 3:10 7:10 11:10 12:10 2:11 3:11 11:11 11:12
   * - seed 2
     - 59
     - 27
     - 2:0 9:0 15:0 17:0 3:1 7:1 8:1 12:1 14:1 15:1 16:1 18:1 8:2 9:2 13:2 17:2
       18:2 19:2 4:3 5:3 10:3 11:3 12:3 10:4 15:4 16:4 19:4 2:5 4:5 6:5 7:5 8:5
       9:5 15:5 2:6 6:6 8:6 10:6 12:6 19:6 0:7 3:7 5:7 8:7 3:8 4:8 5:8 6:8 7:8
       8:8 10:8 11:8 12:8 3:9 4:9 4:10 12:10 3:11 12:13
   * - seed 3
     - 59
     - 13
     - 1:0 2:0 4:0 8:0 11:0 13:0 17:0 18:0 4:1 7:1 10:1 14:1 15:1 16:1 18:1 1:2
       2:2 5:2 6:2 8:2 9:2 10:2 11:2 12:2 13:2 17:2 18:2 9:3 11:3 16:3 1:4 5:4
       7:4 9:4 11:4 16:4 0:5 1:5 6:5 7:5 8:5 10:5 3:6 9:6 12:6 16:6 1:7 2:7 7:7
       8:7 14:7 2:8 5:8 7:8 3:9 3:10 11:10 8:11 11:12

About 100 windows of the L were not checked by any of these draws. The
router's own check and sign-off's routing rules cover the whole layout, with
no marker.

On the same build, ``make own-check-tests`` showed every own check failing on
its spoiled inputs, the final-netlist equivalence with one gate changed among
them (44 cases passed, none failed). CI (``.ci/run``) on a clean clone of
commit 76fc41f with an empty HOME passed its 7 steps in 17 minutes.
