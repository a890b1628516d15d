09: IR attempt 2, macro rows at the fed edges
=============================================

The second attempt keeps the grid of run 08 and moves the macros. The AB row
now stands against the north edge of the west arm beside the operand write
edge (y 99.4 to 133 µm), and the CD row in the east arm under the result edge
(x 130 to 192 µm, y 32.4 to 66 µm), so that each row's current has 5 to 10 µm
of M7 to its nearest fed edge and about 22 to 26 µm to its row's far side.
The specification's sections "Placement" and "Drop estimate" give the layout and
the figures that this follows from.

Flow with the synthesis of run 05 (6 threads, 4 minutes to GDS), then
``signoff run --only ir``.

::

   FAIL  ir           2 of 4 items passed, 1019 s
           fail pending/drop/VDD: nothing fails under the pending row sangli_mma:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row sangli_mma:ir:drop/VSS: remove the row

   drop/VDD: 1.55 % (at most 2.5), 9.77 mV at clkbuf_leaf_166_clk (47.574, 73.71)
   drop/VSS: 1.5527 % (at most 2.5), 9.78 mV at clkbuf_leaf_2__014609_ (54.54, 68.58)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Static drop, VDD / VSS
     - 3.5% / 3.4%
     - 1.55% / 1.55%
   * - Worst point
     - between the macro rows, west arm middle
     - west arm middle, cells only
   * - Setup / hold slack, flow's report
     - +87.9 ps / n.a.
     - +23.9 ps / +10.1 ps
   * - Global route overflow
     - 3 edges
     - 1 edge (M3 beside the AB row)
   * - Wire length, global route
     - 549 mm
     - 521 mm

The limit is met on both rails. The worst point is now in the middle of the
west arm, carried by the cells alone, as the estimate expects (7.3 mV for the
cells, 9.8 mV measured). The pending rows for the IR drop were removed. The
setup margin of the flow fell from 88 ps to 24 ps, since the A and B operands
now cross the inner corner from the north edge; run 11 judges it at sign-off.
