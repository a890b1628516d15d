Scan chain description
======================

Every flip-flop of ``sangli_mma`` is a scan flip-flop, stitched after
placement into 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``, as the
Sangli-MMA specification lays down in section "Test structures". The chains
and the settings for shifting them are handed off in
``build/handoff/sangli_mma.scan``, a STIL file (IEEE 1450). STIL was chosen
because DFT and ATPG tools read its ScanStructures and procedures as they
are, and its plain text is just as easy to read for the project's own shift
check.

Test settings
-------------

The test ports are described in the Sangli-MMA interface, section "Ports".

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Signal
     - Shift
     - Capture
     - Notes
   * - ``test_mode``
     - 1
     - 1
     - Set to 1 by ``test_setup`` and held there through the whole test. The
       test clock mux then clocks the ring domain from ``clk``, so every
       flip-flop shifts and captures on ``clk``.
   * - ``scan_en``
     - 1
     - 0
     - Selects SI on every scan flip-flop and opens the test enable of every
       lane clock gate.
   * - ``clk``
     - pulsed
     - pulsed
     - 10 ns (100 MHz), active on the rising edge. Low outside a pulse.
   * - ``scan_in[15:0]``
     - data
     - not used
     - Chain inputs, applied at the start of each cycle.
   * - ``scan_out[15:0]``
     - data
     - not used
     - Chain outputs, strobed before the rising edge.

Test cycle
----------

The shift constraints give ``scan_in`` and ``scan_out`` half the period
against the rising edge of ``clk``. A test cycle therefore starts at the
falling edge, where inputs change, and the rising edge falls in its middle.

=================== ========
Event               Time
=================== ========
Inputs applied      0 ns
Outputs strobed     4 ns
``clk`` rises       5 ns
Cycle ends          10 ns
=================== ========

The strobe sees the value that the previous rising edge shifted out. The
shift period follows the ``clk`` period of the shift constraints when the
view is written.

File contents
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Block
     - Contents
   * - ``Signals``
     - Every port bit by bit, for example ``"wr_data[17]" In;``. The scan
       ports carry the ``ScanIn`` or ``ScanOut`` attribute.
   * - ``SignalGroups``
     - ``_pi`` (all inputs), ``_po`` (all outputs), ``_si`` (``scan_in``
       bits 0 to 15) and ``_so`` (``scan_out`` bits 0 to 15).
   * - ``ScanStructures``
     - One ``ScanChain`` per chain, named ``chain0`` to ``chain15``.
   * - ``Timing``
     - The waveform table ``scan`` with the cycle above: ``0``/``1`` on
       inputs at 0 ns, ``L``/``H``/``X`` on outputs at 4 ns and the clock
       pulse ``P`` (low at 0 ns, high at 5 ns).
   * - ``Procedures``
     - ``load_unload``, which sets the shift values and shifts ``_si`` in
       and ``_so`` out with one ``clk`` pulse a vector, and ``capture``,
       which sets the capture values and pulses ``clk`` once.
   * - ``MacroDefs``
     - ``test_setup``, which sets ``test_mode`` to 1 with ``scan_en`` and
       ``clk`` at 0.

A chain is written as below, here cut to its first three cells.

.. code-block:: text

   ScanChain "chain0" {
     ScanLength 881;
     ScanIn "scan_in[0]";
     ScanOut "scan_out[0]";
     ScanInversion 1;
     ScanEnable "scan_en";
     ScanMasterClock "clk";
     ScanCells
       "u_b_collector.b_columns[628]$_DFFE_PP_"
       ! "u_b_collector.b_columns[626]$_DFFE_PP_"
       ! "u_b_collector.b_columns[945]$_DFFE_PP_"
       ;
   }

``ScanLength`` is the number of flip-flops, and ``ScanCells`` lists them in
shift order, the first next to ``scan_in``. A cell name is the instance name
in the flat netlist ``sangli_mma.v``. Its dots and brackets are part of the
name (the netlist writes it as an escaped identifier) and do not mark
hierarchy.

Polarity
--------

The ASAP7 scan flip-flops have only a QN output. A cell holds the bit on its
SI pin and passes it on inverted, so the data is inverted between every two
cells of a chain and between the last cell and ``scan_out``. As in STIL, a
``!`` ahead of a cell marks an inversion between the cell before it (or
``ScanIn`` for the first cell) and that cell.

The polarity of a cell's bit against ``scan_in`` is the number of ``!`` up
to and including the cell, taken modulo 2. With no inverter on the chains,
cell *k*, counted from 0 at ``scan_in``, holds the ``scan_in`` bit inverted
*k* times. ``ScanInversion`` gives the polarity at ``scan_out``, which is
the chain length modulo 2: 1 for a chain of 881 flip-flops, 0 for one of 882.

Checks
------

The view is written by ``make handoff`` from the final layout. It is not
written, and the step fails, when a scan flip-flop is in no chain or in two,
a chain does not end on the ``scan_out`` bit of its own index, the chain
lengths lie more than 10% apart, or an inverter lies on a chain.

``make scan-shift`` reads the same file (``SCAN_DESCRIPTION``) against the
final netlist (``CHECK_NETLIST``). It fails on any statement it cannot read,
on a missing block, procedure or setting, and on a test cycle that its
testbench cannot reproduce. It traces the chains in the netlist and holds
the order and polarity of every cell and the inversion at ``scan_out`` to the
file. It then shifts a random pattern through all 16 chains in the simulator,
with ``test_mode``, ``scan_en`` and the ``clk`` period taken from the file,
and passes when each pattern comes out of ``scan_out`` after ``ScanLength``
shifts with the polarity of ``ScanInversion``. ``make own-check-tests``
shows the check failing on spoiled copies of the file and of the netlist.
