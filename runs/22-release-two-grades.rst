22: release runs of both grades
===============================

``signoff run signoff/sangli_mma.toml --release`` and ``signoff run
signoff/sangli_mma.toml -D variant=-937 --release`` ran once each on the
builds of run 21, from the same clean clones of commit 468b472 beside the
locked limits, with runs/signoff.csv as run 21 wrote it (equal to the
committed file), each with 4 threads and an output folder of its own
(``build/signoff/release``, ``build-937/signoff/release``). Their verdicts,
as printed:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2926 s
   PASS  mutants      2 of 2 items passed, 3074 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sangli_mma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2998 s
   PASS  mutants      2 of 2 items passed, 3146 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sangli_mma-937: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both took about 55 minutes, side by side, while CI ran on a third clone. The
record check held every figure of each name to its row in runs/signoff.csv
(the grade's slack within 2% of 1.0666 ns, 21.3 ps), and the grade's goals
check held its period at 1.0666 ns. The lock check of each listed the
locked limits as included by the level's configuration.

Each default mutant draw caught 30 of 30 mutants of the whole design and 19
of 20 of the control logic; the survivor is the same in both grades, mutant
105 (``job_b_done`` held at 1 in the B fetch start of the sequencer), whose
reason the specification gives in its section "Verification" (the A-done
and B-done bits of a job, read again only after the slot has retired). The
RTL and the sign-off bench did not change for the grade, so the seven draws
of run 16 were not run again.

The drc check ran the deck on its default draw of 59 of the 294 windows in
each grade and found no violation (92,686 and 93,410 markers in the 12 rules
that stock blocks break too, which the check does not judge). Other draws
were not run for the grade; the router's own check and sign-off's routing
rules cover the whole layout.

On the same builds, with the own-check test script of commit 5073389 (which
mends only that script: the timing-model cases now take the grade's platform
folder, where they had looked for ``build/platform`` and could not run in a
clone that builds only ``build-937``, 40 passed and 7 failed on the first
try), ``make own-check-tests`` and ``make GRADE=937 own-check-tests`` each
passed all 47 cases (``checks: 47 passed, 0 failed``), every own check shown
failing on its spoiled inputs, the three cases of the LEF comparison (the
view, a copy with ``clk`` moved, a missing view) and the seven of the timing
model among them; the grade's timing model lay -7.3 to +0.8 ps from the
block's slacks at SS.

CI (``bash .ci/run``) on a clean clone of commit 468b472 with an empty HOME
passed its 9 steps, the grade's placement and early sign-off among them, in
22 minutes:

::

   pass test (212 s)
   pass function (251 s)
   pass place (102 s)
   pass floorplan-check (13 s)
   pass check-tests (83 s)
   pass equivalence (32 s)
   pass early (281 s)
   pass GRADE=937:place (114 s)
   pass GRADE=937:early (255 s)
   ci: 9 passed, 0 failed

In the same clone, after CI, ``make GRADE=937 floorplan-check`` held the
grade's placement to the floorplan targets, as CI does for the 800 MHz
grade: ``check_floorplan: 0 failures``, utilization 47.1% of the L, 648
pins on their edges and layers, nothing above M7, 14,094 scan flip-flops,
and straps on 19.6% of the M6 and 23.5% of the M7 tracks, the same as the
800 MHz grade's.
