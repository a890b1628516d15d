Sangli-MMA integration notes
============================

Sangli-MMA is delivered as one hard macro, ``sangli_mma``, for each SIMD of
the shader core, 24 on the chip. Its outline is an L whose north-east notch is
the place of the SIMD's vector register file. The operand write and result
ports lie on the notch's two inner edges, in the register file's bit order.
Port behaviour is specified in :doc:`interface`, and the floorplan and budgets
in :doc:`specification`.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff`` from a clean
checkout. None of them is signed off yet (see the README).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - ``sangli_mma.gds``
     - The block's layout on M1 to M7, with no shape on M8, M9 or their vias.
       The register-file macros are left empty, to be filled from their own
       GDS.
   * - ``sangli_mma.lef``
     - Abstract of the L outline: SIZE is the bounding box, and the
       obstructions cover the L only, so the notch stays open to the vector
       register file and its pins.
   * - ``sangli_mma_ss.lib``, ``sangli_mma_ff.lib``
     - Timing models of the ``func`` mode at SS and FF, each written in a
       session with one corner loaded, from constraints without driving
       cells.
   * - ``sangli_mma.v``
     - Final netlist with the scan chains stitched, without taps, fill and
       decap.
   * - ``sangli_mma_ss.spef``, ``sangli_mma_ff.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so the
       two files hold the same values.
   * - ``sangli_mma.sdc``
     - Constraints of the ``func`` mode with the clock tree in place.
   * - ``sangli_mma.scan``
     - The 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``, with their
       flip-flops in shift order. Every scan flip-flop inverts, so each chain
       inverts when its length is odd.
   * - ``flow/platform.tcl``
     - Stack set-up script. It derives the seven-metal stack from the
       installed ASAP7 kit by removal only, so the kit's DRC and LVS decks
       apply unchanged.

The register-file macro has only a typical Liberty view, derated by 10%, so
every timing figure of the block that passes through it is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Pin
     - Requirement
   * - ``clk``
     - 800 MHz in functional operation, 100 MHz for scan shift.
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``. It must run whenever the core runs.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin. Low for at least
       three ``clk`` edges, with ``clk`` running.
   * - ``ring_rst_n``
     - Ring reset, active low, asynchronous at the pin. Low for at least
       three ``ring_clk`` edges, with ``ring_clk`` running.

Either reset can be applied alone, with the effects listed in
:doc:`interface`, section "Reset". The ring clock is needed by the core
because the core takes its lane enables only through a handshake with the ring
domain. After a core reset no MMA starts until the ring has answered the
core's request, and an update completes only when both sides have run their
half.

``test_mode`` and ``scan_en`` must be 0 in functional operation. For scan
shift, ``test_mode`` is 1, which clocks the ring domain from ``clk``, and
``clk`` runs at 100 MHz.

Ring
----

Each block holds a 14-bit segment, so a ring through all 24 blocks is a shift
register of 336 bits. The ring master must keep the rules of :doc:`interface`,
section "Ring", for the wait after an update, and of section "Reset" for the
quiet period around a ring reset. The ring has no ready signal, so the block
cannot hold off a shift or update that comes too early.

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

The notch pins follow the order in :doc:`interface`, section "Pins", from the
inner corner outward, on M4 along the edge that faces east and on M5 along the
edge that faces north. The op port is on the west edge on M4, and the clocks,
resets, ring and scan ports are on the south edge on M5.

Supply
------

``VDD`` and ``VSS`` run on vertical M7 straps. The block's supply pins are
3 um M7 shapes at both ends of each strap, where the straps cross the
outline: the south edge, the north edge of the west arm and the notch's
north-facing edge. The chip grid joins the block there and nowhere else,
because the stack has nothing above M7 and the block uses every layer inside
its outline, so no chip wiring crosses it.

The block's static IR-drop share is 2.5% of each rail at SS, that is
15.75 mV of 0.63 V on VDD and on VSS, counted from its M7 pin shapes at the activity
of the sustained workload, with each register-file macro taken as 2.5 mW. The
drop in the chip grid down to those pins adds to this share and must be
budgeted at the chip level.
