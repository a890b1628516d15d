10: IR attempt 3, clock gates on register enables
=================================================

The power report of run 07 put 11.0 mW of the cells' 19.7 mW in flip-flops
and 4.0 mW in the clock tree. By instance, the largest shares were the B
collector (2.9 mW, 4,096 flip-flops), the write path (1.3 mW), the A
collector (1.1 mW), the write-back (0.9 mW), the crossbar (0.8 mW) and the C
collector (0.6 mW). These hold their value most cycles, behind enable
multiplexers, while their clock pins toggle every cycle. The inverters on the
scan flip-flops' QN outputs and the rest of the combinational logic took
under 5 mW, so they were left alone.

Synthesis now turns every register enable of 8 bits or more into a clock gate
(ICGx1), beside the eight lane gates of the RTL, and the RTL stays as it is.
The gates come with their test enable tied low, and the scan swap after the
floorplan moves it onto ``scan_en``, so that the gated registers shift.
1,154 gates cover 9,173 register bits, and the enable multiplexers go. The
placed netlist was proved equal to the RTL (``make equivalence``, 1,162
clock gates in the candidate).

The attempt was run on both floorplans, with the grid of run 08 and the M7
pitch of 5.616 µm (4 threads each, then ``signoff run --only ir``).

::

   floorplan of run 08: drop/VDD: 3.2356 % (at most 2.5), 20.4 mV at _44805_ (86.67, 68.31)
                        drop/VSS: 3.3175 % (at most 2.5), 20.9 mV at _44807_ (86.67, 68.58)
   floorplan of run 09: drop/VDD: 1.3271 % (at most 2.5), 8.36 mV at _56609_ (91.044, 69.39)
                        drop/VSS: 1.3521 % (at most 2.5), 8.52 mV at clkbuf_leaf_54_clk (90.99, 69.12)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10, floorplan of run 09
   * - Cells synthesized
     - 56,457
     - 42,319
   * - Cell area, synthesis
     - 8,417 µm²
     - 7,328 µm²
   * - Cell power, sustained workload
     - 19.6 mW
     - 13.2 mW
   * - Flip-flop power
     - 11.0 mW
     - 5.4 mW
   * - Static drop, VDD / VSS
     - 1.55% / 1.55%
     - 1.33% / 1.35%
   * - Setup slack, flow's report
     - +23.9 ps
     - +18.0 ps

With the macro cluster in the middle of the west arm the gates alone leave the
drop at 3.2%, since the macros' 20 mW dominate there. With the macro rows at
the fed edges they take it from 1.55% to 1.33%, and a third of the cells'
power goes. The three attempts are combined in the design that follows
(run 11): the wide M5 straps, the macro rows at the fed edges and the clock
gates.
