13: release run
===============

``signoff run signoff/sangli_mma.toml --release -j 8`` once, in the clean
checkout and build of run 12, after run 12 had written runs/signoff.csv. The
release bars hold nothing open, and the record check compares the figures
with runs/signoff.csv.

::

   PASS  ir           2 of 2 items passed, 1731 s
   PASS  drc          3 of 3 items passed, 1892 s
   PASS  mutants      2 of 2 items passed, 2034 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS sangli_mma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 12's. The run took 34 minutes beside CI and the own
checks. The hand-off views were built again afterwards in the same clone at
commit d70f8fe (the ``shift`` mode's SDC, the GDS outline check), without
a new layout, and ``make own-checks`` passed on them: the GDS top cell spans
206.928 x 137.700 um, the outline. On that layout
and commit, ``make own-check-tests`` showed every own check failing on its
spoiled inputs, the two new GDS outline cases included: 42 cases passed, none
failed.
