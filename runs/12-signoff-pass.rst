12: make signoff from a clean checkout, SIGNOFF PASS
===================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of commit
8826bef with an empty build folder and an empty HOME: platform, synthesis
with the clock gates, placement, routing, the hold ECO of the shift mode, the
hand-off views, the whole sign-off run and the project's own checks. Flow and
views took about 12 minutes, the sign-off run 31.

::

   PASS  slack        36 of 36 items passed, 510 s
   PASS  routing      6 of 6 items passed, 992 s
   PASS  power        4 of 4 items passed, 1117 s
   PASS  ir           2 of 2 items passed, 1583 s
   PASS  gatesim      24 of 24 items passed, 1639 s
   PASS  drc          3 of 3 items passed, 1705 s
   PASS  mutants      2 of 2 items passed, 1860 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=42319 die_area_um2=28494 cell_area_um2=9205.3 power_mw=33.191
            setup_slack_ns=0.058404 hold_slack_ns=0.003328 ...
   SIGNOFF PASS sangli_mma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable in this run, since ``--record`` wrote
runs/signoff.csv afresh; the next run compares against it.

The project's own checks ran after the sign-off run in the same ``make
signoff`` and passed: all 16 chains shifted in the order and polarity of the
STIL view, SLVT 3.7%, no shape above M7, port registers within 7.7 ps of their
group's mean clock arrival, the LEF view read back against the routed design,
the seven-metal stack against the kit, no unknown control output after reset
on the RTL and the final netlist, and the four timing views within -18.5 ps
and +0.3 ps of the block's own port slacks (limits -25 ps and +2 ps). On the
same layout, ``make own-check-tests`` showed every own check failing on its
spoiled inputs (40 cases passed, none failed). The whole ``make signoff`` took
54 minutes.

Timing by mode and corner
-------------------------

Worst slack of each check, from sign-off's slack items (5% OCV, 38 ps setup
and 8 ps hold uncertainty).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst hold path
   * - func, SS
     - +58.4 ps
     - +8.8 ps
     - ``scan_in[4]`` to a lane register's SI
   * - func, TT
     - +288.1 ps
     - +5.4 ps
     - the same
   * - func, FF
     - +372.3 ps
     - +3.3 ps
     - the same
   * - shift, SS
     - +1,157 ps
     - +12.7 ps
     - the same
   * - shift, TT
     - +1,189 ps
     - +6.3 ps
     - the same
   * - shift, FF
     - +1,205 ps
     - +3.3 ps
     - the same

Output hold at FF is +52.1 ps (``rd_data``), and the setup of the outputs
+305 ps at SS. The worst hold of the block is the path from ``scan_in[4]``,
whose input budget counts from 0 ps at the mean clock arrival, into the first
flip-flop of chain 4, 3.3 ps at FF. That is within the limit but below the 4
to 6 ps by which flat timing at the parent can read hold worse than the block
alone, so the parent should time that input with the block flat or give it a
few ps of delay. The ECO of the shift mode put one hold buffer on ``ring_in``
and routed two nets again; ``ring_in`` now meets hold with margin.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, synthesized / placed (taps, fill and decap aside)
     - 42,319 / 52,056
   * - Cell area, utilization of the core
     - 9,205 µm², 41.6%
   * - Power, sustained workload, SS
     - 33.2 mW: macros 20.0, sequential 5.4, combinational 4.5, clock 3.3,
       leakage 0.3
   * - Static IR drop, VDD / VSS
     - 1.38% (8.71 mV) / 1.41% (8.89 mV)
   * - Wire length, vias
     - 344 mm, 520,963
   * - Router markers, flow's own report and sign-off's check
     - 0 and 0 (global route without overflow)
