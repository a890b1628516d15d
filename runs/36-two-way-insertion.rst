36: the insertion step moves the port groups' means both ways, every level built again and signed off (release 1.9)
====================================================================================================================

Run 35 left ``sangli_mma-compact`` open: the port insertion step could only
add delay at a clock port, and the level's ``clk`` tree came out 11.1 ps later
than its reference (``op`` at SS), so the step stopped the build. This run
gives the step a way to take delay off, changes the ring clock's drive on both
compact levels, and builds and signs off all four levels from one clean
checkout.

Starting point
--------------

A clean clone of f289b9d (release 1.8's documents), built with ``make
GRADE=compact route`` at 8 threads, stopped as in run 35 with the same
figures: ``clk`` as routed ``op`` +11.1 / +9.6, ``wr`` +1.1 / +1.1, ``rd``
+7.7 / +4.4 ps at SS / FF, ``ring`` +14.3 / +8.3 ps, and ``[ERROR FLW-0947]
insertion: clk is 11.1 ps off its reference with no chain``. The chains that
the step timed added 12.4 to 22.4 ps at SS, so none could help.

The ``clk`` tree's top, read on that routed database at SS: the port feeds
``clkbuf_0_clk`` (BUFx6f, beside the pin on the south edge), which drives
26 µm to ``clkbuf_1_0__f_clk`` (BUFx12f), the first buffer that branches (three
loads); their outputs are at 33.8 and 68.8 ps of the 250 ps insertion.

Trials
------

*Sizes of the tree's top two buffers*, swapped one at a time in a timing
session on that database (both corners loaded, the routed extraction kept),
means of every ``clk`` group moving together:

.. list-table::
   :header-rows: 1

   * - Change
     - SS
     - FF
   * - ``clkbuf_0_clk`` BUFx6f R as BUFx16f R
     - +2.6 ps
     - +2.6 ps
   * - ``clkbuf_0_clk`` as BUFx6f L / BUFx6f SL
     - -6.1 / -9.8 ps
     - -1.8 / -2.8 ps
   * - ``clkbuf_1_0__f_clk`` BUFx12f R as BUFx8 R
     - +13.5 ps
     - +6.0 ps
   * - ``clkbuf_1_0__f_clk`` as BUFx12f L / BUFx12f SL
     - -7.1 / -11.4 ps
     - -2.3 / -3.5 ps

A faster threshold voltage takes about three times as much off a stage at SS
as at FF, and a chain at the port adds about twice as much at SS as at FF, so
sizes and chains together set the means at both corners, in either direction.

*Ring clock drive.* On the same database the ring clock's centre buffer
(BUFx16f R), fed by the ring clock mux (AO22x2 SL) over 55 µm, had 65.4 ps of
slew at its input at SS. The step below, given only that buffer to size,
chose a BUFx6f SL (ring -2.9 / +1.0 ps after its ECO), with 59.7 ps on that
wire. Three builds of the flow with a buffer beside the mux to drive the
wire (``CLOCK_ONE_BUFFER_ROOT_CELL``), each from a copy of the tree with
that setting, came out as routed:

.. list-table::
   :header-rows: 1

   * - Buffer beside the mux
     - Ring, SS / FF as routed
   * - BUFx6f R
     - +16.7 / +10.3 ps
   * - BUFx12f R
     - +11.3 / +9.4 ps
   * - BUFx16f R
     - +12.9 / +10.6 ps

With the BUFx12f the ring clock's top nets had at most 29.9 ps of slew at SS,
and the step's sizes of the two buffers brought the ring group within 3.1 ps
(below). The BUFx12f was taken.

What changed in the flow
------------------------

* ``flow/eco_insertion.tcl`` (d2c9ce1). For each clock more than 5 ps off,
  the step finds the clock's top buffers: from the root net (the port's, or
  the output of the one gate that the port feeds) each buffer that is its
  net's only load, down to the first that drives more than one, at most two
  (``INSERTION_TOP``). It times every other size of each (BUFx4f, BUFx6f,
  BUFx8, BUFx10, BUFx12f, BUFx16f in R, L and SL, ``INSERTION_SIZES``) and
  each chain cell alone, ranks every combination of sizes and chain of up to
  three cells by the sum of its parts, times the best eight whole, and takes
  the one that leaves the worst group nearest its reference. A size that
  leaves a pin of the top nets over 60 ps of slew at SS, and over its routed
  slew, is not taken. The resized buffers move in legalisation with the new
  chain cells, and their nets are routed again. The build still stops if a
  group stays more than 10 ps off.
* ``flow/post_cts.tcl``, ``flow/compact_outline.mk`` (d2c9ce1): on both compact
  levels a BUFx12f beside the ring clock mux drives the 55 µm to the
  BUFx16f at the ring registers' centre.
* The first version of the sizing stopped on the ring clock's centre buffer,
  which the flow holds untouched (``[ERROR ODB-0368] Attempt to change master
  of dont_touch instance clock_one_buffer_ring_clk``); the step now lifts the
  hold for the swap and sets it again.

The step's stop was seen once more on a bad input: given a limit of 1 ps
(``INSERTION_LIMIT=1``) on the compact level's routed database of the
starting point, it applied its best change and stopped with ``[ERROR
FLW-0948] insertion: clk is 7.4 ps off its reference after its change, over
the limit of 1.0 ps`` (exit status 1).

Builds
------

All four levels were built from one clean clone of d2c9ce1 at 8 threads and
signed off at cd4b4e6, which empties the pending list and changes nothing
that the build reads. The step's log on each (SS / FF against the level's
reference):

.. list-table::
   :header-rows: 1

   * - Level
     - As routed
     - Change
     - After the change
   * - ``sangli_mma``
     - op +3.0 / -0.1, wr -2.1 / -2.9, rd -3.6 / -0.9
     - none (within 3.6 ps, band 5 ps)
     - as routed
   * - ``sangli_mma-937``
     - op +2.4 / +4.4, wr -8.4 / -3.4, rd +7.4 / +0.9
     - ``clkbuf_0_clk`` as BUFx6f L, ``clkbuf_1_0__f_clk`` as BUFx12f L,
       chain BUFx4f L (+0.8 / +3.5 ps)
     - op +2.9 / +7.6, wr -7.6 / +0.1, rd +7.9 / +4.1
   * - ``sangli_mma-compact``
     - op +9.9 / +8.3, wr +2.8 / +1.9, rd +7.0 / +3.4; ring +11.3 / +9.4
     - ``clkbuf_1_0__f_clk`` as BUFx12f L (-7.3 / -2.3 ps); ring: the buffer
       beside the mux as BUFx6f L, the centre buffer as BUFx6f SL
       (-12.7 / -6.4 ps)
     - op +2.0 / +5.7, wr -5.5 / -1.1, rd -0.8 / +1.0; ring -1.3 / +3.1
   * - ``sangli_mma-937-compact``
     - op -18.7 / -16.4, wr -20.8 / -10.1, rd -20.8 / -16.7; ring +0.0 / +2.3
     - ``clkbuf_0_clk`` as BUFx16f R, ``clkbuf_1_0__f_clk`` as BUFx8 L, chain
       BUFx2 L (+19.5 / +13.5 ps); ring none
     - op +3.0 / -1.9, wr +0.8 / +4.4, rd +0.9 / -2.1; ring +0.0 / +2.3

The 937.5 MHz grade's worst group moved only from 8.4 to 7.9 ps: its groups
spread by 15.8 ps at SS, which no change common to the clock can narrow.

Sign-off
--------

``make GRADE=... signoff SIGNOFF_FLAGS=--record`` on each build, with the
level's configuration; the hand-off views were written one mode and corner a
session. In this first pass the clone stood where sign-off found no locked
limits (``N/A lock: there is no ../shared/lock``), so sign-off was run again
on each build, with the same command and ``--record``, where it reads them;
the figures below are that second run's. The own checks ran after the first
pass, on the same builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sangli_mma``
     - ``sangli_mma-937``
     - ``sangli_mma-compact``
     - ``sangli_mma-937-compact``
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup slack, SS
     - +143.3 ps
     - +45.4 ps
     - +118.8 ps
     - +26.0 ps
   * - Hold slack, FF / TT / SS
     - +10.3 / +20.8 / +31.0 ps
     - +10.3 / +18.4 / +27.9 ps
     - +10.5 / +18.0 / +27.7 ps
     - +10.0 / +18.8 / +24.5 ps
   * - Power, sustained workload, SS
     - 31.570 mW
     - 33.851 mW
     - 31.431 mW
     - 33.486 mW
   * - Clock tree from the clk port, behind gates, macro taps (``make power-report``)
     - 0.661, 1.056, 0.146 mW
     - 0.982, 1.252, 0.181 mW
     - 0.580, 1.021, 0.146 mW
     - 0.826, 1.223, 0.182 mW
   * - Static IR drop, VDD / VSS
     - 1.40% / 1.39%
     - 1.57% / 1.56%
     - 1.56% / 1.50%
     - 1.72% / 1.66%
   * - Cells placed (taps, fill, decap and macros aside), SLVT share
     - 50,582, 4.3%
     - 51,831, 5.9%
     - 51,786, 3.6%
     - 51,024, 5.2%
   * - Port skew check on the final layout (SS / FF)
     - op +3.0 / -0.1, wr -2.1 / -2.9, rd -3.6 / -0.9
     - op +2.9 / +7.6, wr -7.6 / +0.1, rd +7.9 / +4.1
     - op +2.1 / +5.7, wr -5.3 / -1.0, rd -0.8 / +1.0, ring -1.3 / +3.1
     - op +3.0 / -1.9, wr +2.3 / +5.0, rd +1.0 / -2.1, ring +0.0 / +2.3

``sangli_mma``'s recorded figures in ``runs/signoff.csv`` are unchanged from
run 34's, and its layout picture is byte for byte release 1.7's; its layout
files were not compared with release 1.7's build, which this machine does not
hold. The compact level meets its 31.5 mW target, which its release 1.7 layout
missed by 0.046 mW. Sign-off took 30 to 42 minutes a level with three or four
runs side by side.

Own checks, on each level: port skew (above), scan shift, SLVT share, GDS
layers, LEF view and abstract, platform, four-state, timing models and final
equivalence, all pass.

The fast compact level's setup slack fell from +47.9 ps (release 1.8) to
+26.0 ps: the worst path runs from ``wr_addr[6]`` to
``u_op_queue.mma_new_cd[1]`` through five hold buffers of the port hold ECO,
which this build's routing placed on it. It meets the locked limit (no
negative slack).
