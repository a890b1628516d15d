27: compact-outline level, trial floorplans at placement and global route
=========================================================================

Two trial floorplans of the level ``sangli_mma-compact`` in copies of the
working tree at commit 4f8aea5's content, each in its own build folder,
placed and globally routed side by side with 4 threads each (``make
GRADE=compact grt``), then trial A routed to GDS with 8 threads (``make
GRADE=compact route``). Both take release 1.3's netlist (synthesis gave the
800 MHz grade's netlist byte for byte), the outline W = 167.184 µm (H 111.240
µm, notch corner (100.224, 61.020) µm, L 15,234.8 µm²), release 1.3's AB row
and pins, and a global placement density of 0.818 (the cells' lower bound of
0.76 in the free core plus a fifth of the rest). They differ in the CD row,
which release 1.3's script cannot place in the 66.96 µm east arm (it needs
71.1 µm).

The congestion was read from the router's reports: its tightest area, the
marker list of each global route (``congestion*.rpt``) and its overflow after
each repair. No congestion picture was drawn: the router draws none, and OpenROAD's
routing heat map, tried on the placed DEF, reported that it held no data.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Trial A
     - Trial B
   * - CD row (from the notch corner)
     - 2.16 µm gap, 14.1 µm channel, 5.84 µm beyond the last halo
     - 2.16 µm gap, 16.4 µm channel, 3.68 µm beyond the last halo
   * - Placed utilization (floorplan check)
     - 70.3% (10,710.3 µm²), window 68.75 to 71.25%: 0 failures
     - 70.1% (10,680.8 µm²): 0 failures
   * - First global route
     - 4 gcell edges 1 track over the adjusted capacity (all with free
       tracks): two below the first CD bank (103.7 to 104.3, 10.3 to 11.4 µm),
       one in the CD channel (130.5, 33.1 µm), one at the inner corner (99.2,
       60.4 µm); tightest area (102.6, 26.2) to (104.9, 28.5) µm, at the first
       bank's pin side, 117% of what detailed routing can fill, 0.7% of the
       die above 100%
     - 5 gcell edges over; tightest area (157.3, 47.9) to (159.6, 50.2) µm,
       at the last bank's pin side, 113%, 0.9% of the die above 100%
   * - After repair in global route
     - 2 edges after the design repair, none stored after the timing repair
       and power recovery
     - 1 edge 1 track over after each repair
   * - Wire at global route
     - 437,491 µm (release 1.3's 800 MHz grade: 458,901 µm)
     - 439,229 µm
   * - Setup at global route, SS (flow)
     - +44.1 ps, no hold miss
     - +13.3 ps, no hold miss
   * - Decision
     - routed
     - dropped: worse timing, overflow left at the last bank

Trial A on placement parasitics (``make timing-classes
CLASS_PARASITICS=placement`` on its global-route database): worst +45.8 ps in
the P stage and +46.4 ps in the accumulator loop, no failing endpoint in any
class; the AB macros' read paths keep 268 to 328 ps, the CD macros' 476 to
508 ps.

The operand write pins stand at 0.144 µm (3 tracks a pin). No global-route
marker lay in the write strip between the AB row and the write edge (x 86.1 to
100.2 µm, y 71.3 to 104.9 µm) in either trial, and detailed routing of trial A
ended with no violation (5,423 in its first iteration, against 4,353 in
release 1.3's 800 MHz grade), with 25 among cells and supply shapes left
uncounted by the router, as release 1.3 left 30.

Trial A routed (its supply pins as commit 4f8aea5 drew them; run 28 finds one
of them inside the L and changes that): the hold ECO added 307 buffers in the func mode and 5 in the
shift mode; after it the flow timed setup at +48.4 ps (SS) and hold at
+12.1 ps (FF) in both modes; design area 11,222 µm². Its views gave the
level's first references, written again from the record build in run 28: the port skew check's mean insertion per group
(``doc/port_insertion_compact.csv``; SS op 251.0, wr 254.3, rd 246.3, ring
76.3 ps, every group within its window, the widest spread 23.7 of 62.5 ps) and
the LEF abstract's summary (``doc/lef_abstract_compact.txt``, 2,723 entries,
648 pins). A clean checkout of 4f8aea5, built with 8 threads throughout, gave
the same final DEF, netlist and GDS but for header dates (``make
build-compare``), so thread count did not change the layout. Its sign-off run
was stopped after the first 22 checks had passed (IR, power, slack and
electrical among them) to take the references into the record run (run 28).

The same commit's clean checkouts of the 800 MHz and 937.5 MHz grades, built
to GDS with 8 threads, gave release 1.3's final DEF and netlist byte for byte,
and the same GDS but for header dates (``scripts/build_compare.py`` against
the builds of 5c8ebd8).
