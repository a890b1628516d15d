11: whole sign-off run of the three attempts combined
=====================================================

The grid of run 08, the macro rows of run 09 and the clock gates of run 10,
with the M7 straps moved to a 5.76 µm pitch centred on tracks (22 of every
90 tracks for a pair, 23.5% of the M7 tracks inside the outline), and the
first form of the notch pin fix (below), without the ECO stage. ``make route`` with 8 threads, then
the whole sign-off run with ``-j 8``.

::

   FAIL  routing      5 of 6 items passed, 1393 s
           fail rules/Metal_Spacing/M5: 4 in .../routing/violations.txt: ... rd_data[11] at 141.420 75.570 um, ...
                rd_data[12] at 140.412 75.564 um, ... rd_data[7] at 132.732 75.570 um and 1 more
   FAIL  slack        35 of 36 items passed, 432 s
           fail hold/shift/FF: -0.001566 ns (at least 0), ring_in to u_ring.segment[0]$_DFFE_PP_/D; 1 of 30228 endpoints miss
   PASS  ir           drop/VDD: 1.3829 % (at most 2.5), 8.71 mV at clkbuf_leaf_7__14610_ (74.736, 76.95)
                      drop/VSS: 1.411 % (at most 2.5), 8.89 mV at clkbuf_0__14610_ (81.432, 71.28)
   figures: synth_cells=42319 cell_area_um2=9205.3 power_mw=33.191 setup_slack_ns=0.058166 hold_slack_ns=-0.001566
   SIGNOFF FAIL sangli_mma (not signed off): 25 passed; failed: routing, ir, slack; open: record

The ``ir`` check failed only because signoff/pending still listed the drop,
which now passes; the rows were removed. Equivalence, the RTL check, the
gate-level runs of every bench test from four start states, coverage (918 of
918 lines, 318 of 318 branches), mutants, crossings, clocks, DRC and LVS
passed with the clock gates.

Routing. The router takes the area outside the L for an obstruction, so
each notch pin, which ends on the notch edge, touched it: a short and an
end-of-line spacing marker for each of the 538 pins (1,076 of run 05's 1,722).
Two fixes that routed on the bounding box with the notch closed by
obstructions failed. With the obstructions 0.096 µm off the edge on the pins'
layers, the router left M5 wire ends in that strip, too close to the real
edge, which sign-off's checker found (above). With the obstructions flush and
a window in front of each pin end, wires on the next track could still come
within 71 nm of the edge in front of a window, and narrower windows broke
the wide-metal spacing to the pins. The fix that holds cuts each notch pin
back from the edge by the wide-metal spacing (0.072 µm) for detailed routing
only, on the real L, and gives the pins their full length back afterwards
(``flow/detail_route_pre.tcl`` and ``detail_route_post.tcl``). The router then
keeps every wire off the notch edge and reports no marker. The other 646
markers were pins 6 to 12 nm off their tracks; ``flow/pins.tcl`` now puts the
first pin of each row on a track, and every pitch is a whole number of
tracks.

Hold. The flow repairs hold in the func mode only. In the shift mode the
test clock mux clocks the ring domain from ``clk``, 25 ps after the port
register that the ring port budgets count from, so ``ring_in`` missed hold
at FF by 1.6 ps. A scripted ECO stage now runs on the routed database
(``flow/eco_hold.tcl``, between routing and fill in ``make route``): it times
the shift mode at FF on parasitics extracted from the routed wires, adds hold
buffers only where the 3 ps margin is missed, and routes the changed nets
again. On this database it put in one buffer and routed two nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 11
   * - Synthesized cells
     - 56,457
     - 42,319
   * - Power, sustained workload
     - 75.2 mW (macros at the kit model's 55.5 mW)
     - 33.2 mW (macros at 20 mW)
   * - Static drop, VDD / VSS
     - 9.3% / 9.4% (4.3% / 4.4% at 2.5 mW a macro, run 07)
     - 1.38% / 1.41%
   * - Setup / hold slack
     - +72.5 / +7.4 ps
     - +58.2 / -1.6 ps
