06: make signoff from a clean checkout
======================================

``make signoff`` in a fresh clone of commit a23dea9 with an empty build
folder: platform, synthesis, placement, routing, hand-off views and the whole
sign-off run took 50 minutes with 6 threads while CI ran beside it. Every
figure equals run 05's.

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 9.3097 % (at most 2.5) ... [open: 9.3% (limit 2.5%) ...]
   FAIL  record       10 of 11 items passed, 0 s
           fail listed: 6 figures are not in runs/signoff.csv (--record writes them): ...
   SIGNOFF FAIL sangli_mma (not signed off): 26 passed; failed: record; open: ir

The lock check had no locked copy beside the clone and was not applicable.
The record check failed because runs/signoff.csv came from a run with
``--only``; it now stands in signoff/pending. The sign-off failure stopped the
Makefile before the project's own checks, which were then run by hand in the
same clone (``make own-checks fourstate``): 16 of 16 chains shifted, SLVT 2.0%,
no shape above M7, four-state reset check passed, port skew within 5 ps of the
group means. ``make signoff`` now runs the own checks whatever the sign-off
verdict.
