01: first synthesis at full size
================================

The whole RTL (commit f9c9c92) was synthesized at the slow corner with
``make synth``, with every flip-flop mapped to a plain D cell that has a scan
twin and the eight lane clock gates kept as instantiated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (macros aside)
     - 56,457
   * - Registers
     - 14,094
   * - Register bits with a synchronous reset (RTL, counted by Yosys)
     - about 1,060
   * - Cell area
     - 8,417 um2
   * - SLVT share
     - 2.3% (1,310 cells)
   * - Worst slack, the synthesis tool's layout estimate
     - +1.3 ps
   * - Worst slack with ideal wires, before repair
     - -147 ps, in the lane (``s1_term_prod`` to ``s2_lead_zeros``)

About 9,700 of the cells are inverters on flip-flop outputs. The scan flops of
the kit have only an inverted output, and registers keep their polarity so
that equivalence and the sign-off register checks pair them with the RTL.

Lane count
----------

Each lane with its B column registers, crossbar register and clock gate is
about 4,000 placed instances. Six lanes would come nearer to 50,000 placed
instances (about 56,000), but only a lane count that divides 16 keeps two
products per lane per cycle, and six lanes would take 384 cycles a tile
against the specification's 264. ``LANES`` stays at 8.

The register count is above the plan's 10,800, mostly in the B collector
(4,096), the A collector (1,536), the write path's beat queue (about 1,650)
and the write-back buffer (1,174).
