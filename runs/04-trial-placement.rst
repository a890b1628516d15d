04: trial placement of the full design
======================================

``make place`` on commit b458c97: floorplan of the L outline, macro cluster,
pins, power grid to M7, taps, scan flops swapped in after the floorplan,
global and detailed placement with timing repair, and the placement checks.
It took 1 minute 22 seconds with 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 206.9 x 137.7 um, notch 0.401 W x 0.451 H from (123.98, 75.60)
   * - L area
     - 23,343 um2
   * - Utilization over the L
     - 54.6%
   * - Placed instances
     - 78,516, of which 14,094 ties on scan inputs and 3,204 taps
   * - Worst setup slack at SS (flow view)
     - +52.5 ps, total negative slack 0
   * - Strap share
     - M6 19.5%, M7 19.2% of the tracks inside the L

The outline is sized from the synthesized cell area with every flip-flop
counted at its scan flop's size, plus the macros, at 50% utilization: the
plan's 6,500 um2 of cells became 8,417 um2, so W and H grew from about 180 x
120 um. Repair buffers bring utilization to 54.6%.

The placed design passes the project's floorplan check (outline, keep-outs,
pin edges and order, macro orientation, routing layers, scan flops, strap
share), the equivalence check of the placed netlist against the RTL, and
``signoff run --early`` (lock, taps, constraints, exceptions, SDC). Without
the scan-input ties, which stitching removes, the design has about 64,400
placed instances.

Not judged here: clock tree, routing, hold, IR drop.
