26: release runs, drc windows of seeds 1 to 3 and own-check tests, release 1.3
=============================================================================

``signoff run signoff/sangli_mma.toml --release`` and the same with ``-D
variant=-937`` ran once each on the builds of run 25, from the same clean
clones, brought to commit 2c7c062 (runs/signoff.csv as run 25 wrote it, and
the 800 MHz grade's power goal at 31.5 mW), beside the locked limits, each
with 4 threads and an output folder of its own (``build/signoff/release``,
``build-937/signoff/release``). Their verdicts, as printed:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4770 s
   PASS  mutants      2 of 2 items passed, 4929 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sangli_mma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4759 s
   PASS  mutants      2 of 2 items passed, 4945 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sangli_mma-937: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both took about 83 minutes, side by side with the six drc runs below and the
own-check tests. In each the lock check compared the locked files and pending
rows and found the locked limits included, the goals held ``power_mw`` at
31.411 mW (at most 31.5) and 33.275 mW (at most 33.3) with the tile interval,
the die area and the grade's period, the record check held every figure within
2% of runs/signoff.csv, the default mutant draw left the survivor of release
1.2 (105), and the drc check passed its default draw of 59 windows.

Beside them, the drc check ran on each build with seeds 1, 2 and 3, each with
its own output folder (``signoff run signoff/sangli_mma.toml --only drc --seed
N``, with ``-D variant=-937`` for the grade). All six passed with no
violation, with 91,806 to 97,038 markers in the 12 rules that stock blocks
break too, which the check does not judge. The windows checked, placed on the
21 x 14 grid of the die by ``scripts/drc_windows.py`` (column:row from the
south-west corner), with the default draw of the record runs:

800 MHz::

   default: 59 windows, 59 new
     8:0 9:0 10:0 12:0 14:0 17:0 5:1 10:1 14:1 17:1 18:1 2:2 5:2 6:2 7:2 8:2 12:2 0:3 2:3 4:3
     5:3 9:3 10:3 16:3 2:4 4:4 5:4 9:4 10:4 16:4 6:5 7:5 12:5 16:5 3:6 5:6 9:6 10:6 17:6 4:7
     5:7 6:7 7:7 8:7 10:7 14:7 15:7 0:8 2:8 4:8 2:9 3:9 8:9 3:10 11:10 3:11 4:11 7:11 5:13
   seed 1: 59 windows, 41 new
     4:0 5:0 11:0 17:0 3:1 4:1 6:1 7:1 9:1 12:1 1:2 2:2 5:2 12:2 16:2 17:2 18:2 0:3 3:3 4:3 5:3
     15:3 0:4 2:4 6:4 11:4 15:4 16:4 17:4 2:5 4:5 7:5 10:5 11:5 1:6 4:6 5:6 9:6 10:6 11:6 19:6
     1:7 2:7 3:7 6:7 9:7 18:7 0:8 11:8 1:9 2:9 4:9 9:9 10:9 3:10 7:10 11:10 12:10 11:12
   seed 2: 59 windows, 29 new
     2:0 9:0 15:0 17:0 3:1 7:1 8:1 12:1 14:1 15:1 16:1 18:1 8:2 9:2 13:2 15:2 17:2 4:3 5:3 6:3
     7:3 12:3 0:4 10:4 15:4 16:4 19:4 2:5 4:5 6:5 7:5 8:5 9:5 15:5 2:6 6:6 8:6 10:6 12:6 19:6
     0:7 2:7 3:7 5:7 8:7 3:8 4:8 5:8 6:8 7:8 8:8 10:8 11:8 12:8 3:9 4:9 4:10 12:10 12:13
   seed 3: 59 windows, 11 new
     2:0 4:0 8:0 11:0 13:0 17:0 18:0 4:1 7:1 9:1 10:1 14:1 15:1 16:1 1:2 2:2 5:2 6:2 8:2 9:2
     10:2 11:2 12:2 13:2 17:2 18:2 9:3 11:3 16:3 1:4 5:4 7:4 8:4 9:4 11:4 16:4 0:5 1:5 6:5 7:5
     8:5 10:5 3:6 9:6 12:6 1:7 2:7 7:7 8:7 14:7 2:8 5:8 7:8 3:9 3:10 11:10 7:11 8:11 11:12
   140 of 294 windows checked in all

937.5 MHz::

   default: 59 windows, 59 new
     3:0 8:0 9:0 10:0 12:0 14:0 17:0 5:1 10:1 14:1 17:1 18:1 2:2 6:2 7:2 8:2 12:2 2:3 4:3 5:3
     9:3 10:3 16:3 2:4 3:4 5:4 9:4 10:4 16:4 3:5 6:5 7:5 12:5 16:5 3:6 5:6 9:6 10:6 4:7 5:7 6:7
     7:7 8:7 10:7 14:7 15:7 0:8 2:8 4:8 1:9 2:9 3:9 8:9 3:10 11:10 3:11 4:11 7:11 5:13
   seed 1: 59 windows, 41 new
     4:0 5:0 16:0 17:0 3:1 4:1 6:1 7:1 9:1 12:1 1:2 2:2 5:2 12:2 16:2 17:2 18:2 3:3 4:3 5:3
     15:3 0:4 2:4 6:4 11:4 15:4 16:4 17:4 2:5 4:5 7:5 10:5 11:5 1:6 4:6 5:6 9:6 10:6 11:6 1:7
     2:7 3:7 6:7 9:7 18:7 0:8 11:8 0:9 1:9 2:9 4:9 9:9 3:10 7:10 11:10 12:10 3:11 11:12 12:12
   seed 2: 59 windows, 29 new
     2:0 9:0 10:0 15:0 17:0 3:1 7:1 8:1 12:1 15:1 16:1 18:1 8:2 9:2 13:2 17:2 18:2 19:2 4:3 5:3
     7:3 11:3 12:3 10:4 15:4 16:4 19:4 2:5 4:5 6:5 7:5 8:5 9:5 15:5 2:6 6:6 7:6 8:6 10:6 12:6
     0:7 2:7 3:7 5:7 8:7 3:8 4:8 5:8 6:8 7:8 8:8 11:8 12:8 3:9 4:9 4:10 12:10 3:11 12:13
   seed 3: 59 windows, 10 new
     2:0 4:0 8:0 11:0 13:0 17:0 18:0 4:1 7:1 10:1 14:1 15:1 16:1 18:1 1:2 2:2 5:2 6:2 8:2 9:2
     10:2 11:2 12:2 13:2 17:2 18:2 9:3 11:3 16:3 1:4 5:4 7:4 8:4 9:4 11:4 16:4 0:5 1:5 6:5 7:5
     8:5 10:5 3:6 9:6 12:6 1:7 2:7 7:7 8:7 2:8 5:8 6:8 7:8 3:9 3:10 11:10 7:11 11:12 12:13
   139 of 294 windows checked in all

154 and 155 of the 294 windows, those of the notch among them, were not checked by any of these draws. The
router's own check (no marker after routing and after both ECO passes) and
sign-off's routing rules cover the whole layout.

Own-check tests
---------------

``make own-check-tests`` and ``make GRADE=937 own-check-tests`` on the two
builds: 50 of 50 cases passed in each, the three new ones among them (the
port groups' insertion against the committed figures passes, fails on a
figure moved by 40 ps, and stops on an unparsed figure). On the 800 MHz build
the first run stopped after 15 cases: the gate behind ``wr_ready`` is now an
AO221x1, for which the test's gate spoiler had no twin. The spoiler learned
the AO221/OA221 pair (commit 87d8b4a, a test script only), and the run with it
passed; the 800 MHz clone was brought to that commit for it while the release
run went on, which reads neither the test scripts nor the records.

CI
--

``bash .ci/run`` on a clean clone of 5c8ebd8, the commit that run 25 built,
with an empty HOME: 9 of 9 steps passed in 30 minutes beside the two record
runs. On a clean clone of e2a9ff4 (records added) it passed its first seven
steps and was then stopped during the 937.5 MHz grade's placement, to leave
the cores to the release runs. On a clean clone of 606e5b4, the last commit of
these records but one (it adds this paragraph), it passed 9 of 9 steps in 15
minutes on an otherwise idle machine.

Mutant draws after the RTL change
---------------------------------

Since the RTL changed for power, the mutants check ran again with seeds 1 to 5
and 7 (``signoff run signoff/sangli_mma.toml --only mutants --seed N``, each
with its own output folder), on a clone whose RTL and testbench are those of
this release (the RTL of commit 7ee9ae0), beside the layout trials of run 24.
Every draw passed its bars with the counts of run 16's extended testbench:

.. list-table::
   :header-rows: 1

   * - Draw
     - All / control
     - Survivors
   * - default (runs 25 and 26)
     - 30 of 30 / 19 of 20
     - 105
   * - seed 1
     - 28 of 30 / 20 of 20
     - 15, 20
   * - seed 2
     - 29 of 30 / 19 of 20
     - 13, 99
   * - seed 3
     - 28 of 30 / 19 of 20
     - 3, 16, 108
   * - seed 4
     - 29 of 30 / 18 of 20
     - 29, 101, 108
   * - seed 5
     - 29 of 30 / 20 of 20
     - 12
   * - seed 7
     - 29 of 30 / 18 of 20
     - 10, 93, 108

The survivors lie in the logic that run 16 lists, with its reasons (lane
clock-gate enables, present flags and last-fetch terms, job done bits, the
output counter's top bit, the C release and step select terms, the quiet
window). Seed 3's control survivor is now 108 (``c_request_last`` inverted),
of the same last-fetch terms as its 109 in run 16, and seed 7's 93
(``accept`` stuck at 1 in the logic of ``job_a_done``) is of the same job done
bits as its 94. Mutants drawn in the changed code were caught, among them the
new condition of the CD staging register (``cd_valid``). These reasons were
reached by reading the RTL, not proved.
