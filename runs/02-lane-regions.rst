02: lane regions in the two arms
================================

The plan puts lanes 0 to 3 in the west arm and lanes 4 to 7 in the south arm.
A placement with each lane's registers fenced into its arm was compared with
free placement, on the RTL as it stood before commit f9c9c92.

.. list-table::
   :header-rows: 1

   * - Placement
     - Lane worst slack
     - Wire length
   * - Free
     - -34 ps
     - reference
   * - Lanes fenced into the arms
     - -73 ps
     - +11.5%
   * - Each lane's registers clustered
     - -109 ps
     - not measured

A quick global route showed the same small overflow with and without the
regions. The lanes take their A pair from one shared register and their B
columns from collectors beside the macro cluster, so pulling them into the arms
stretches those wires. Free placement was kept, and the picture of run 04 shows
the lanes spread along the elbow and the south arm. Only the registers carry
lane names in the flat netlist, so a later trial would need the lane kept as a
hierarchy in synthesis.
