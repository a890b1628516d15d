Sangli-MMA integration notes
============================

Sangli-MMA is delivered as one hard macro, ``sangli_mma``, for each SIMD of
the shader core, 24 on the chip. Its outline is an L whose north-east notch is
the place of the SIMD's vector register file. The operand write and result
ports lie on the notch's two inner edges, in the register file's bit order.
Port behaviour is specified in :doc:`interface`, and the floorplan and budgets
in :doc:`specification`.

Placement
---------

The block is placed as its LEF describes it, in R0, or mirrored as a whole
(MY, MX or R180), with the vector register file in the notch. The LEF's SIZE
is the bounding box, because the kit's technology LEF has no overlap layer to
give the L, and its obstructions cover the L alone on M1 to M7, so the notch
is free on every layer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bounding box
     - 206.928 µm x 137.700 µm
   * - L area
     - 23,343.2 µm²
   * - Notch
     - From the inner corner (123.984, 75.600) µm to the north-east corner,
       82.944 µm x 62.100 µm
   * - Operand write edge
     - The notch edge facing east, x = 123.984 µm, 267 pins on M4
   * - Result edge
     - The notch edge facing north, y = 75.600 µm, 271 pins on M5
   * - Op port
     - West edge, 66 pins on M4
   * - Clocks, resets, ring, scan
     - South edge, 42 pins on M5
   * - Layers
     - M1 to M7 inside the L; nothing drawn above M7

The notch pins follow the order in :doc:`interface`, section "Pins", from the
inner corner outward, each on a routing track of its layer, and each ends on
the notch edge, where the parent's wires reach it. Nothing of the block lies in
the notch.

Supply
------

``VDD`` and ``VSS`` run on vertical M7 straps, 0.544 µm wide, a pair every
5.76 µm. The block's supply pins are 3 µm M7 shapes at both ends of each
strap, 72 for each net, where the straps cross the outline: the south edge,
the north edge of the west arm and the notch edge facing north. The chip grid
must join every one of them, the ones on the notch edge included, and can
join the block nowhere else, because the stack has nothing above M7 and the
block uses every layer inside its outline.

The east arm's straps are 75.6 µm long and carry the CD row of register-file
macros. Fed at their south ends alone, that row would drop about 6.5% by the
specification's estimate (section "Drop estimate"), so the joins on the notch
edge are required and not a spare.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Static IR drop, SS, sustained workload
     - Value
     - Source
   * - Limit for the block, each rail
     - 2.5%, 15.75 mV
     - the specification
   * - Block's drop from its M7 pins, VDD / VSS
     - 1.40% / 1.39% (1.57% / 1.56% in the 937.5 MHz grade)
     - sign-off, run 36
   * - Left for the chip grid down to the pins
     - about 1.1% (0.93% in the 937.5 MHz grade)
     - difference

The register-file macros are taken at 2.5 mW each, an estimate, since they
carry no power data. The block draws 31.570 mW in all at SS on the sustained
workload (release 1.9, run 36, as in release 1.7), 20.0 mW of it in the
macros and 11.57 mW in the cells, and 33.851 mW in the 937.5 MHz grade,
13.85 mW of it in the cells.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - Requirement
   * - ``clk``
     - 800 MHz in functional operation (937.5 MHz in that grade), 100 MHz
       for scan shift.
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``. It must run whenever the core runs.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin. Low for at least
       three ``clk`` edges, with ``clk`` running.
   * - ``ring_rst_n``
     - Ring reset, active low, asynchronous at the pin. Low for at least
       three ``ring_clk`` edges, with ``ring_clk`` running.

The port budgets count from the mean clock arrival at each port group's
registers, which the parent's clock must allow for. The project's own skew
check measures these insertions from the clock pin to the registers' clock
pins, and holds each group's mean within 10 ps of the level's reference at SS
and FF. The reference of both large grades is release 1.2's means of the
``clk`` groups (``doc/port_insertion.csv``), to which the chip is balanced.
Every level's groups are within their window on its release 1.9 layout
(run 36; see "Speed grades", "Compact-outline level" and "Fast compact
level"); in the 800 MHz grade the ``ring`` group, which that reference does
not list, is within 2 ps of release 1.2's. A chip balanced to these
references needs no change for any level. The flow sets each clock's
insertion on the routed layout, by the sizes of the clock tree's top two
buffers and a delay at the clock port, so that the means stay in their
windows whatever the clock tree's depth. The FF means are the check's, which
times both corners in one session; a session with the FF corner alone, as
sign-off times a corner, read the ``op`` group of release 1.7's fast compact
layout 5.7 ps later (run 35). The references were measured the same way, so
the comparison holds like with like.

.. list-table::
   :header-rows: 1

   * - Port group
     - Clock
     - Registers
     - Mean insertion at SS
     - Mean insertion at FF
     - Spread about the mean, SS
   * - ``op_*``
     - ``clk``
     - 98
     - 259.7 ps (256.7)
     - 133.8 ps (133.9)
     - -10.1 / +14.2 ps
   * - ``wr_*``
     - ``clk``
     - 1,117
     - 255.4 ps (257.5)
     - 130.0 ps (132.9)
     - -7.0 / +19.2 ps
   * - ``rd_*``
     - ``clk``
     - 270
     - 255.1 ps (258.7)
     - 132.4 ps (133.3)
     - -5.2 / +19.7 ps
   * - ``ring_*``
     - ``ring_clk``
     - 25
     - 100.9 ps (99.3)
     - 51.8 ps (51.2)
     - -2.5 / +1.5 ps

The 800 MHz grade's release 1.9 layout (run 36), whose figures equal release
1.7's; release 1.2's means are in brackets.

Either reset can be applied alone, with the effects listed in
:doc:`interface`, section "Reset". The ring clock is needed by the core
because the core takes its lane enables only through a handshake with the ring
domain. After a core reset no MMA starts until the ring has answered the
core's request, and an update completes only when both sides have run their
half. An update during a core reset is applied, and its status field is loaded
within the master's wait, with the cleared status (00000) if the core captures
it in reset. The ring master therefore needs no knowledge of a block's core
reset.

``test_mode`` and ``scan_en`` must be 0 in functional operation. For scan
shift, ``test_mode`` is 1, which clocks the ring domain from ``clk``, and
``clk`` runs at 100 MHz.

Ring
----

Each block holds a 14-bit segment, so a ring through all 24 blocks is a shift
register of 336 bits. The ring master must keep the rules of :doc:`interface`,
section "Ring", for the wait after an update, and of section "Reset" for the
quiet period around a ring reset. The wait is the same whether or not a
block's core is in reset. New enables apply to every MMA that starts more than
two ``clk`` cycles after the core captures them, an MMA queued behind a
running one included, as section "Lane enables" of :doc:`interface` gives it.
The ring has no ready signal, so the block cannot hold off a shift or update
that comes too early.

Ports and budgets
-----------------

The block is designed to the port delays below, at SS with 5% OCV, with each
input driven by a ``BUFx2_ASAP7_75t_R`` and each output loading 5 fF. The
chip must deliver each input and take each output within them. Every ready
and result output, and ``ring_out``, comes from a register, and no input
reaches an output through logic.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Against
   * - ``op_*``
     - 500 ps
     - 500 ps
     - ``clk``
   * - ``wr_*``
     - 560 ps
     - 560 ps
     - ``clk``
   * - ``rd_*``
     - 625 ps
     - 625 ps
     - ``clk``
   * - ``ring_*``
     - 5 ns
     - 5 ns
     - ``ring_clk``
   * - ``scan_*``
     - 50% of the period
     - 50% of the period
     - ``clk``

Scan
----

Every flip-flop is a scan flip-flop on one of 16 chains, each from
``scan_in[i]`` to ``scan_out[i]``, 14 of 881 and 2 of 882 flip-flops. The
chains shift on ``clk`` at 100 MHz with ``test_mode`` at 1, which clocks the
ring domain from ``clk`` through the test clock mux, and ``scan_en`` at 1,
which also opens every clock gate. Capture takes ``scan_en`` at 0 and
``test_mode`` still at 1. The chains, their order and each cell's polarity
are in the STIL view, described in :doc:`scan_chains`. ``test_mode`` and
``scan_en`` must be 0 in functional operation.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff`` from the routed
database, and ``make signoff`` builds them and runs the checks below.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - View
     - Contents
     - Own check
   * - ``sangli_mma.gds``
     - The block's layout on M1 to M7, its top cell the outline, with no
       shape on M8, M9 or their vias. The register-file macros are left
       empty, to be filled from their own GDS.
     - ``make gds-layers`` checks the layers and that the top cell spans
       the outline
   * - ``sangli_mma.lef``
     - Abstract of the L (see "Placement"): pins on their edges and layers in
       the notch's bit order, the supply pins as the M7 strap ends,
       obstructions on M1 to M7 inside the L only.
     - ``make lef-check`` reads it back and holds it to the routed design
   * - ``sangli_mma_ss.lib``, ``sangli_mma_ff.lib``
     - Timing models of the ``func`` mode at SS and FF.
     - ``make timing-model-check``
   * - ``sangli_mma_shift_ss.lib``, ``sangli_mma_shift_ff.lib``
     - Timing models of the ``shift`` mode, which differ on the ring ports.
     - ``make timing-model-check``
   * - ``sangli_mma.v``
     - Final netlist with the scan chains stitched, without taps, fill and
       decap.
     - sign-off's gate-level runs and equivalence
   * - ``sangli_mma_ss.spef``, ``sangli_mma_ff.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so the
       two files hold the same values.
     -
   * - ``sangli_mma.sdc``, ``sangli_mma_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes with the clock tree in
       place.
     - sign-off's constraint checks
   * - ``sangli_mma.scan``
     - STIL scan chain description (:doc:`scan_chains`).
     - ``make scan-shift`` shifts every chain as the file gives it
   * - ``flow/platform.tcl``
     - Stack set-up script. It derives the seven-metal stack from the
       installed ASAP7 kit by removal only, so the kit's DRC and LVS decks
       apply unchanged.
     - ``make platform-check`` compares the derived technology LEF and layer
       files with the kit's

Each timing view is written in a session with one corner loaded, from
constraints without driving cells, and holds the cell ``sangli_mma``, so the
parent loads one library for each mode and corner. The parent must time it
with propagated clocks, since the view's clock-tree arcs are dropped on an
ideal clock, and with the cell derates of the block's constraints, since the
view's clock-to-output arcs carry none. ``make timing-model-check`` times a
small top that holds the block as its view, under the block's port budgets,
and compares every port's setup and hold slack with the routed block's own
timing at the same corner. The model may be at most 2 ps more optimistic and
at most 25 ps more pessimistic than the block. In run 36 the model was at most
0.8 ps optimistic in every level, and at most 8.0 ps pessimistic at SS and
5.0 ps at FF in the 800 MHz grade, 8.0 and 7.6 ps in the 937.5 MHz grade,
9.0 and 5.4 ps in ``sangli_mma-compact`` and 7.5 and 5.2 ps in
``sangli_mma-937-compact``.

The views leave out the paths inside the block, the crossings between ``clk``
and ``ring_clk``, the bound on the reset pins (a setup arc cannot state it,
so the model reads those pins 240 to 280 ps optimistic at SS in run 34),
clock-gating checks, the pulse widths of ``ring_clk`` in the shift mode and
crosstalk. ``scan_en`` and ``test_mode`` have no arcs, and the parent must
hold them as each mode's constraints do. Every figure through a register-file
macro rests on its typical view derated by 10% and is an estimate.

Speed grades
------------

The block is delivered in two grades, built from the same RTL, floorplan and
constraints: 800 MHz (``make``, views in ``build/handoff``) and 937.5 MHz
(``make GRADE=937``, views in ``build-937/handoff``, with the same file
names). The grades drop into the same chip floorplan with the same LEF
abstract: ``make lef-compare`` holds each grade's LEF to the committed
summary of the 800 MHz grade's outline, pins and layers
(``doc/lef_abstract.txt``). What differs for the integrator, with the figures
of run 36 (release 1.9):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - 800 MHz
     - 937.5 MHz
   * - ``clk`` in functional operation
     - 1.25 ns
     - 1.0666 ns
   * - ``clk`` for scan shift, ``ring_clk``
     - 10 ns
     - 10 ns
   * - Port delays (see "Ports and budgets")
     - the same figures in ns
     - the same figures in ns, so the chip has the same time outside the
       block at either clock
   * - Liberty, SDC, netlist, SPEF, GDS, STIL
     - from the 800 MHz build
     - from the grade's own build; the timing views carry the grade's clock
       tree and cells, and the SDC its period
   * - Mean clock insertion at SS, ``clk`` registers
     - 255.1 to 259.7 ps (port groups of ``op``, ``wr`` and ``rd``)
     - 266.1 to 282.8 ps
   * - Power, sustained workload, SS
     - 31.570 mW
     - 33.851 mW
   * - Static IR drop from the block's pins, VDD / VSS
     - 1.40% / 1.39%, within the block's share of 1.6% of the large
       outline's split
     - 1.57% / 1.56%, within the same share. The drop with the macros at
       2.93 mW was measured on release 1.3's layout only (see below).

The 937.5 MHz grade's port registers, measured as in "Clocks and resets"
(release 1.9, run 36; release 1.2's means in brackets):

.. list-table::
   :header-rows: 1

   * - Port group
     - Clock
     - Registers
     - Mean insertion at SS
     - Mean insertion at FF
     - Spread about the mean, SS
   * - ``op_*``
     - ``clk``
     - 98
     - 276.3 ps (273.4)
     - 145.2 ps (137.6)
     - -21.8 / +6.1 ps
   * - ``wr_*``
     - ``clk``
     - 1,117
     - 266.1 ps (273.7)
     - 139.3 ps (139.2)
     - -17.1 / +17.9 ps
   * - ``rd_*``
     - ``clk``
     - 270
     - 282.8 ps (274.9)
     - 150.9 ps (146.8)
     - -15.2 / +12.0 ps
   * - ``ring_*``
     - ``ring_clk``
     - 25
     - 117.0 ps (80.0)
     - 60.0 ps (41.7)
     - -0.7 / +0.8 ps

The means of ``op``, ``wr`` and ``rd`` lie within the 10 ps window around
release 1.2's that these notes hold, at +2.9, -7.6 and +7.9 ps at SS and
+7.6, +0.1 and +4.1 ps at FF, so a chip balanced to release 1.2 needs no
change for this grade. The ``ring`` group, which the reference does not list,
is 37.0 ps later at SS than release 1.2's, which its 5 ns port budgets absorb.
The chip's grid must serve the grade's higher current with the same joins as
in "Supply".

Static IR split of the large outline. The requirements share the 2.5% limit
between the levels of a hierarchy. Both large levels feed from one chip grid
in one floorplan, so they keep one split: at most 1.6% per rail in the block,
each macro at 2.5 mW, and at most 0.9% in the chip's grid from the chip's
supply to the block's pins. The block's share is held by a goal in each large
level's sign-off configuration (``ir_drop_pct`` at most 1.6), which passed on
both levels: the 800 MHz grade drops 1.40% / 1.39% and the 937.5 MHz grade
1.57% / 1.56% (run 36). With each macro at 2.93 mW (2.5 mW scaled by
937.5/800, at the 937.5 MHz clock), release 1.3's layout of the 937.5 MHz
grade dropped 1.58% on VDD and 1.59% on VSS, at 36.715 mW (run 33), within
the block's 1.6%. That study was measured on release 1.3's layout and was not
rerun on the layouts of releases 1.7 to 1.9, which drop more at 2.5 mW a macro, so it does not
show that the delivered layout keeps the block's 1.6% with the macros at
2.93 mW. The figures are estimates, since the macros carry no power data. The
800 MHz grade has no such study, because 2.93 mW belongs to the 937.5 MHz
clock.

Compact outline level
---------------------

``sangli_mma-compact`` (``make GRADE=compact``, views in
``build-compact/handoff`` with the same file names) is the 800 MHz grade's
netlist, clock, function, pins and port budgets on a smaller L of the same
proportions, for a SIMD floorplan whose vector register file fits the smaller
notch. It has its own LEF abstract (``make GRADE=compact lef-compare`` holds
its LEF view to ``doc/lef_abstract_compact.txt``), its own chip floorplan and
its own insertion figures. Release 1.9, run 36, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bounding box
     - 167.184 µm x 111.240 µm, 18,597.5 µm² (the 800 MHz grade's 28,494.0)
   * - L area
     - 15,234.8 µm², 70.3% filled by cells, taps and macros
   * - Notch, the vector register file's room
     - From the inner corner (100.224, 61.020) µm to the north-east corner,
       66.960 µm x 50.220 µm
   * - Operand write edge
     - x = 100.224 µm, 267 pins on M4 at 0.144 µm, ``wr_valid`` centred at
       y = 62.124 µm up to ``wr_data[255]`` at 100.428 µm
   * - Result edge
     - y = 61.020 µm, 271 pins on M5 at 0.192 µm, ``rd_valid`` centred at
       x = 101.340 µm out to ``rd_data[255]`` at 153.180 µm
   * - Op port
     - West edge, 66 pins on M4 at 0.384 µm, y = 43.164 to 68.124 µm
   * - Clocks, resets, ring, scan
     - South edge, 42 pins on M5 at 1.92 µm, ``clk`` centred at x = 72.588 µm
   * - Supply pins
     - 3 µm M7 shapes at the strap ends on the south edge, the west arm's
       north edge and the result edge: 57 for ``VDD`` and 58 for ``VSS``. The
       ``VDD`` strap at x 99.712 to 100.256 µm straddles the inner corner's x
       and ends inside the L, so it has a pin on the south edge only.
   * - Mean insertion op, wr, rd, ring at SS
     - 252.8, 249.0, 244.5, 74.9 ps (spread about each mean within -9.9 /
       +16.8 ps)
   * - The same at FF
     - 131.5, 128.5, 127.0, 42.4 ps
   * - Means against the level's reference (``doc/port_insertion_compact.csv``)
     - +2.1, -5.3, -0.8, -1.3 ps at SS and +5.7, -1.0, +1.0, +3.1 ps at FF,
       within the 10 ps window. The flow gave the ``clk`` tree's second
       buffer an LVT BUFx12f, and the ring clock's two buffers an LVT BUFx6f
       beside the mux and an SLVT BUFx6f at the registers' centre.
   * - Power, sustained workload, SS
     - 31.431 mW (cells 11.431 mW, macros 20.00 mW), within the level's target
       of 31.5 mW
   * - Static IR drop from the block's pins, VDD / VSS
     - 1.56% / 1.50%, within the block's share of 1.8% of the split that both
       compact levels keep (section "Fast compact level"); 0.7% is left to the
       chip grid
   * - Hold inside the block, both modes
     - +10.5 ps at FF, +18.0 ps at TT, +27.7 ps at SS

The CD row stands 10.1 µm under the result edge in the 66.96 µm east arm, so
the joins on the result edge feed its straps as in the other grades, and the
chip grid must join every supply pin there. The pins keep their order; the
operand write pins stand 3 tracks apart, closer than in the released grades,
so the vector register file's wires to them need the same 0.144 µm pitch.

Fast compact level
------------------

``sangli_mma-937-compact`` (``make GRADE=937-compact``, views in
``build-937-compact/handoff`` with the same file names) is the 937.5 MHz
grade's netlist, clock, constraints and port budgets on the compact outline,
for the same SIMD floorplan as ``sangli_mma-compact``: both compact levels
share one LEF abstract (``make GRADE=937-compact lef-compare`` holds the
level's LEF view to ``doc/lef_abstract_compact.txt``, 2,722 entries equal),
so the box, notch, pins, layers and supply pins above hold for either, and a
chip can take either speed grade into the same notch. What differs is timing,
clock insertion and power. Release 1.9, run 36, for both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``sangli_mma-937-compact``
     - Difference from ``sangli_mma-compact``
   * - Clock
     - ``clk`` 1.0666 ns in func, 10 ns in shift; ``ring_clk`` 10 ns
     - ``clk`` 1.25 ns in func there
   * - Mean insertion op, wr, rd, ring at SS
     - 305.2, 307.2, 301.0, 83.3 ps
     - +52.4, +58.2, +56.5, +8.4 ps
   * - The same at FF
     - 156.6, 158.6, 157.3, 46.6 ps
     - +25.1, +30.1, +30.3, +4.2 ps
   * - Means against the level's reference
       (``doc/port_insertion_937_compact.csv``)
     - +3.0, +2.3, +1.0, +0.0 ps at SS and -1.9, +5.0, -2.1, +2.3 ps at FF,
       within the 10 ps window. The flow gave the ``clk`` tree's first two
       buffers a BUFx16f and an LVT BUFx8 and put an LVT BUFx2 ahead of them
       at the port, and left ``ring_clk`` as routed.
     - The levels have separate references.
   * - Power, sustained workload at 937.5 MHz, SS
     - 33.486 mW (cells 13.486 mW, macros 20.00 mW); goal 33.6 mW
     - +2.06 mW; the level was aimed at 33.3 mW
   * - Static IR drop from the block's pins, VDD / VSS
     - 1.72% / 1.66%
     - +0.16 / +0.16 points
   * - Hold inside the block, both modes
     - +10.0 ps at FF, +18.8 ps at TT, +24.5 ps at SS
     - -0.5 / +0.8 / -3.2 ps

The clock arrives about 52 to 58 ps later at the ``clk`` port registers at SS
than in the compact 800 MHz level, and about 8 ps later at the ``ring``
registers. A chip that plans its notch for both speed grades therefore takes
each level's own timing views and insertion figures. The pins and their order
are the same.

Static IR split of the compact outline. The requirements share the 2.5% limit
between the levels of a hierarchy. Both compact levels feed from one chip
grid in one floorplan, so they keep one split: at most 1.8% per rail in the
block, each macro at 2.5 mW, and at most 0.7% in the chip's grid from the
chip's supply to the block's pins. The block's share is held by a goal in
each compact level's sign-off configuration (``ir_drop_pct`` at most 1.8),
which passed on both levels: ``sangli_mma-compact`` drops 1.56% / 1.50% and
``sangli_mma-937-compact`` 1.72% / 1.66% (run 36). With each macro at
2.93 mW (2.5 mW scaled by 937.5/800), release 1.5's layout of the 937.5 MHz
level dropped 1.83% on VDD and 1.77% on VSS, at 36.955 mW (run 32). VDD then
stood 0.03 points over the block's 1.8%, so a chip whose macros draw that much
had to keep its grid's VDD drop to 0.67% for the sum to stay within 2.5%. That
study was measured on release 1.5's layout and was not rerun on later ones,
which drops more at 2.5 mW a macro, so the 0.67% is not established for the
delivered layout. The figures are estimates, since the macros carry no power
data.

Open items
----------

All four levels are release 1.9's layouts, built from one checkout and signed
off in run 36. Hold is at least 10.0 ps at every corner in both modes inside
the block, in every level (``sangli_mma-937-compact`` at FF), so no input needs
flat timing at the parent for hold. What stays with the parent:

* the supply joins on the notch edge (see "Supply");
* the register-file macros, whose timing and power in these views are
  estimates from a typical view and 2.5 mW a macro;
* the FF clock insertion, which the port skew check reads with both corners
  in one session, about 5 ps earlier than a session of the FF corner alone
  (run 35; see "Clocks and resets");
* the power at SS on the sustained workload, which the chip's budget must
  take: ``sangli_mma`` 31.570 mW and ``sangli_mma-937`` 33.851 mW, 0.16 and
  0.58 mW above release 1.3's layouts, ``sangli_mma-compact`` 31.431 mW,
  within its 31.5 mW target, and ``sangli_mma-937-compact`` 33.486 mW, against
  the 33.3 mW that it was aimed at (run 36);
* the static IR drop with each macro at 2.93 mW, which was measured on
  release 1.3's layout of ``sangli_mma-937`` (run 33) and release 1.5's of
  ``sangli_mma-937-compact`` (run 32) and not rerun on later layouts;
* drc outside sign-off's default draw, which covered 59 of the 294 windows of
  the large die and 41 of the 204 of the compact die on each release 1.9
  layout (run 36). The remaining windows are left to the chip's
  drc of the whole die. The draws recorded in run 33, and the windows that
  they left unchecked, belong to the layouts of releases 1.3 to 1.5 and say
  nothing of later ones.
