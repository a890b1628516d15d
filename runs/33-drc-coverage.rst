33: drc draws over every window that holds layout on the three earlier released levels, IR split of the large outline, 2.93 mW study on the 937.5 MHz grade
=========================================================================================================================================================

This record covers the draws of one session; the draws go on in later
sessions, and coverage is counted only from the records committed in
``runs/drc/LEVEL/``.

Builds drawn
------------

The machine holds no earlier build folder, so a clean clone of 8832da5 built
the three levels again with 8 threads: ``make route`` and ``make GRADE=937
route`` side by side (278 s each) and then ``make GRADE=compact route``
(344 s). ``scripts/build_compare.py --recorded runs/release-builds.csv``,
which ``make build-recorded`` runs, then held each build to the hashes that
run 31 recorded for its release build (its output, with the source of the
recorded hash left off each line)::

   $ python3 scripts/build_compare.py --recorded runs/release-builds.csv sangli_mma build/pnr/results/asap7/sangli_mma/base
   same 6_final.def byte for byte: sha256 61dee65ecb04b9f2, recorded 61dee65ecb04b9f2
   same 6_final.v byte for byte: sha256 3e268e594aacb255, recorded 3e268e594aacb255
   same 6_final.gds with the dates of 256 header records blanked: sha256 ddd02accb49d3585, recorded ddd02accb49d3585
   build compare: PASS, 0 of 3 files differ from the hashes recorded for sangli_mma or are missing
   $ python3 scripts/build_compare.py --recorded runs/release-builds.csv sangli_mma-937 build-937/pnr/results/asap7/sangli_mma/base
   same 6_final.def byte for byte: sha256 8db6c00f73e7c9eb, recorded 8db6c00f73e7c9eb
   same 6_final.v byte for byte: sha256 4a2f163a1e679814, recorded 4a2f163a1e679814
   same 6_final.gds with the dates of 268 header records blanked: sha256 99b4c3c90e36a176, recorded 99b4c3c90e36a176
   build compare: PASS, 0 of 3 files differ from the hashes recorded for sangli_mma-937 or are missing
   $ python3 scripts/build_compare.py --recorded runs/release-builds.csv sangli_mma-compact build-compact/pnr/results/asap7/sangli_mma/base
   same 6_final.def byte for byte: sha256 3f15e8209c6abf76, recorded 3f15e8209c6abf76
   same 6_final.v byte for byte: sha256 600d99135f363ee1, recorded 600d99135f363ee1
   same 6_final.gds with the dates of 241 header records blanked: sha256 614082e1749f31b3, recorded 614082e1749f31b3
   build compare: PASS, 0 of 3 files differ from the hashes recorded for sangli_mma-compact or are missing

So each build holds release 1.3's layouts of the two grades (5c8ebd8) and
release 1.4's of the compact level (846f553), and every draw record below
names the GDS hash that it read, which the coverage step holds to the
recorded one.

IR split of the large outline
-----------------------------

Both large levels' configurations now hold the block's share of the 2.5%
limit with a goal on ``ir_drop_pct`` at most 1.6, each macro at 2.5 mW,
leaving 0.9% to the chip's grid. ``signoff run signoff/sangli_mma.toml [-D
variant=-937] -D build=... --only ir,goals -j 2`` on each build (excerpt of
the report's items)::

   sangli_mma      ir pass drop/VDD 1.3629 % (at most 2.5), 8.59 mV at clkbuf_2_1__f__14608_ (74.52, 77.49)
                   ir pass drop/VSS 1.3983 % (at most 2.5), 8.81 mV at clkbuf_leaf_1_clk (87.156, 68.58)
                   goals pass ir_drop_pct 1.3983 (at most 1.6)
   sangli_mma-937  ir pass drop/VDD 1.5044 % (at most 2.5), 9.48 mV at clkbuf_0__14610_ (74.196, 69.93)
                   ir pass drop/VSS 1.5168 % (at most 2.5), 9.56 mV at clkbuf_0__14610_ (74.196, 69.66)
                   goals pass ir_drop_pct 1.5168 (at most 1.6)

The ir check passed on both (828 and 856 s). The other goal items of these
runs ended in errors, since a run with ``--only`` measures none of their
figures (tile interval, outline, power and, for the 937.5 MHz grade,
period); the verdicts read SIGNOFF FAIL for that reason alone. The figures
are release 1.3's (run 25).

Study with each macro at 2.93 mW
--------------------------------

``signoff run signoff/sangli_mma-937-macro293.toml -D build=... --only
power,ir -j 2`` on the 937.5 MHz grade's build (release 1.3's layout; the
study last ran on release 1.2's, run 21)::

   PASS  power        4 of 4 items passed, 580 s
   PASS  ir           2 of 2 items passed, 783 s
   figures: power_mw=36.715
   ir pass drop/VDD 1.5832 % (at most 2.5), 9.97 mV at clkbuf_0__14610_ (74.196, 69.93)
   ir pass drop/VSS 1.5944 % (at most 2.5), 10 mV at clkbuf_0__14610_ (74.196, 69.66)

Against the large outline's split, 1.58% / 1.59% lies within the block's
1.6% share even with each macro at 2.93 mW, so the chip grid's 0.9% holds at
that figure. Release 1.2's layout gave 1.66% / 1.65% at 38.7 mW in the same
study (run 21). The study is an estimate, since the macros carry no power
data. It was not run on the 800 MHz levels, which never run at the clock
that 2.93 mW belongs to.

Drc draws
---------

Each draw is sign-off's drc check alone on one build, with its own output
folder and a pinned job count::

   signoff run signoff/sangli_mma.toml [-D variant=-937|-compact] -D build=BUILD \
       --only drc [--seed N] -j JOBS --out BUILD/signoff/drc_default|drc_N

``scripts/drc_draws.sh`` runs the draws and, after each, ``scripts/drc_windows.py
record`` writes its record from the draw's folder: the level, the seed, the
SHA-256 of the GDS it read with the header dates blanked, the die, the drc
check's verdict (every item passed, and the report's note that the deck ran
on 59 of the large die's 294 windows or 41 of the compact die's 204), the
count of clips in its folder (which must equal that number), its wall time,
its jobs and its windows. The records stand in ``runs/drc/LEVEL/SEED.txt``
and were committed in batches as they finished; ``make GRADE=... drc-coverage``
counts from them alone, held to the GDS hash recorded for the release build.
Its listings, one a level, are generated files: runs/33-drc-sangli_mma.txt,
runs/33-drc-sangli_mma-937.txt and runs/33-drc-sangli_mma-compact.txt.

The draws ran on this machine's 15 cores: the compact level two at a time
with 4 jobs each (seeds 1 to 39 in order), and the two large levels in two
streams, one with 4 jobs taking seeds 1 onward and one with 3 jobs taking
seeds 21 onward, each stream drawing the 800 MHz and the 937.5 MHz grade by
turns, with the study and the IR runs above and one CI run beside them.
Times: the 800 MHz grade (``sangli_mma``): 909 to 1,183 s at 4 jobs (9 draws); 1,149 to 1,752 s at 3 jobs (5 draws); the 937.5 MHz grade (``sangli_mma-937``): 882 to 1,400 s at 4 jobs (8 draws); 1,190 to 1,446 s at 3 jobs (5 draws); the compact level (``sangli_mma-compact``): 595 to 1,100 s at 4 jobs (40 draws).

Every draw passed with its full count of windows: no draw ended with a rule
item, a time-out or a crash, so no seed was drawn again and no layout
finding arose (the plan's handling of a marker was not needed). Each of the
67 reports gives drc_violations 0; the markers in the rules that stock blocks
break too are not judged by the check.

Coverage by level (windows as column:row from the south-west corner; the
notch windows are those wholly in the notch, which hold no layout and were
in no draw):

* The 800 MHz grade (``sangli_mma``): 14 draws (the default draw and seeds 1 to 8, 21 to 25), 199 of the 246 windows that hold layout checked, 47 unchecked; distinct windows 59 after 1, 155 after 5, 188 after 10 draws, 199 after 14.
* The 937.5 MHz grade (``sangli_mma-937``): 13 draws (the default draw and seeds 1 to 7, 21 to 25), 194 of the 246 windows that hold layout checked, 52 unchecked; distinct windows 59 after 1, 156 after 5, 186 after 10 draws, 194 after 13.
* The compact level (``sangli_mma-compact``): 40 draws (the default draw and seeds 1 to 39), 161 of the 174 windows that hold layout checked, 13 unchecked; distinct windows 41 after 1, 122 after 5, 148 after 10, 157 after 20, 160 after 30, 161 after 40 draws.

Windows left
------------

The compact level (``sangli_mma-compact``), 13 windows, from the final DEF's macro places (each macro 8.36 x 33.6 µm with its 2 µm halo) and its outline, by ``scripts/drc_window_contents.py``; "rest" is the share of the window in the L outside every macro and halo, where cells, taps and fill stand:

======== ============ ============ ================== ===== ====== =====
Window   x (µm)       y (µm)       Macro              Halo  Notch  Rest
======== ============ ============ ================== ===== ====== =====
14:2     137.7-147.5  18.5-27.8    82%, CD2           18%   0%     0%
15:2     147.5-157.3  18.5-27.8    76%, CD3           23%   0%     2%
11:3     108.2-118.0  27.8-37.1    58%, CD0 and CD1   41%   0%     2%
14:3     137.7-147.5  27.8-37.1    82%, CD2           18%   0%     0%
15:3     147.5-157.3  27.8-37.1    76%, CD3           23%   0%     2%
15:4     147.5-157.3  37.1-46.4    76%, CD3           23%   0%     2%
8:8      78.7-88.5    74.2-83.4    76%, AB3           20%   0%     4%
10:8     98.3-108.2   74.2-83.4    0%                 0%    81%    19%
3:9      29.5-39.3    83.4-92.7    58%, AB0 and AB1   41%   0%     2%
7:9      68.8-78.7    83.4-92.7    58%, AB2 and AB3   41%   0%     2%
10:9     98.3-108.2   83.4-92.7    0%                 0%    81%    19%
7:10     68.8-78.7    92.7-102.0   58%, AB2 and AB3   41%   0%     2%
8:10     78.7-88.5    92.7-102.0   76%, AB3           20%   0%     4%
======== ============ ============ ================== ===== ====== =====

The compact level's draws have ended at the 40 that the plan allows:
its 13 windows left lie over the register-file macros, which the GDS
holds as black boxes, and their halos, with at most a fifth of the window in
cell rows, and on the 1.9 µm strip of the L west of the notch; other windows
of the same macros and of that strip were checked. They go to the
integration notes as left to the chip's drc of the whole die.

The large levels' draws go on in later sessions from the seeds not yet
recorded (9 to 20 and 26 onward on the 800 MHz grade, 8 to 20 and 26 onward
on the 937.5 MHz grade, up to 40 draws each). After this session's draws the
800 MHz grade has 47 windows that hold layout unchecked and the
937.5 MHz grade 52, listed in their generated listings; most lie at
the die's south-west, south-east and north-west corners in cell rows, and
over the CD and AB macro rows and their halos. What each holds is given when
their draws end.

