05: first full pass to GDS and a whole sign-off run
===================================================

``make route`` and ``make signoff`` on commit c18e26f: scan chains stitched
after global placement, clock tree, timing repair with the constraints read
again after the tree, routing on M2 to M7, fill, the GDS merge and the
hand-off views, then the whole sign-off run in both modes at SS, TT and FF.
Flow to GDS took 8 minutes with 8 threads, the sign-off run 31 minutes.

::

   PASS  slack        36 of 36 items passed, 615 s
   PASS  routing      6 of 6 items passed, 1063 s
   PASS  rtl          7 of 7 items passed, 1327 s
   PASS  gatesim      24 of 24 items passed, 1517 s
   FAIL  ir           0 of 2 items passed, 1648 s
           fail drop/VDD: 9.3097 % (at most 2.5), 58.7 mV at u_bank_cd_1.u_ram (64.66, 53.664)
           fail drop/VSS: 9.439 % (at most 2.5), 59.5 mV at u_bank_cd_1.u_ram (64.66, 53.28)
   PASS  drc          3 of 3 items passed, 1674 s
   PASS  mutants      2 of 2 items passed, 1803 s
   PASS  clocks       13 of 13 items passed, 1852 s
   figures: ... power_mw=75.229 period_ns=1.25 setup_slack_ns=0.072481 hold_slack_ns=0.007423 ...
   SIGNOFF FAIL sangli_mma (not signed off): 27 passed; failed: ir, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +72.5 ps
   * - Hold slack, worst over modes and corners
     - +7.4 ps
   * - Port paths in ``func`` at SS (own session, sign-off's SS parasitics)
     - ``op_ready`` +322 ps, ``wr_ready`` +382 ps, result outputs +349 ps
   * - Instances, taps, fill and decap aside
     - 64,326, with 3,204 taps
   * - Cell area
     - 10,182 um2
   * - Scan chains
     - 14 of 881 and 2 of 880 flip-flops
   * - Hold buffers
     - 2,523
   * - Strap share
     - M6 19.6%, M7 24.2%
   * - Power, sustained workload
     - 75.2 mW, macros estimated at 2.5 mW each
   * - Static IR drop
     - 9.3% on VDD, 9.4% on VSS

The clock tree takes the register-file clock pins off ``clk`` before it is
built and hangs each macro on a buffer of its own beside its nearest leaf
afterwards, so the macros are clocked 20 to 30 ps after the registers that
feed them. Flip-flop insertion is 260 to 278 ps at SS and the port registers
lie within 5 ps of their group's mean at both corners (own skew check).

Global routing first overflowed in 41 cells beside the macros' pin edges,
where M6 is the only horizontal layer free over the macros. The route script
drops the reserve on M6 and cuts M2 to 0.20, after which no run overflowed.
Vias dropped straight onto macro pins that sit on M5 tracks shorted to the
macros' M4 supply stripes; M5 and V4 are now blocked over every macro pin
column during routing. The router's own checker still reports 1,722 markers,
1,076 where notch pins end at the notch edge and 646 on pins 6 to 12 nm off
their track. The sign-off routing check, which runs OpenROAD's checker with
the technology LEF, passes, and so does the sampled DRC deck.

IR drop
-------

The supply pins are 3 um M7 shapes at the ends of the straps where they
cross the outline, since the chip grid can join the block nowhere else. With
these as the only sources the drop is parabolic along the straps and reaches
its maximum at the CD banks by the inner corner, 55 to 70 um from the nearest
pin. Estimates of the drop in the router's session with the sign-off sheet
resistances, before this run:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
   * - Planned grid, M7 pitch 6.912 um, fed at the strap ends
     - 11.3%
   * - M7 pitch 5.12 um, at the 25% track share
     - 9.4%
   * - The same, M5 straps widened to 0.408 um
     - 7.8%
   * - Planned grid, fed over the whole straps
     - 1.5%

The last row is what a run that takes the whole straps as pins would report.
Within 25% of the M6 and M7 tracks the limit of 2.5% is out of reach with the
supply joined only at the outline. It stays open in signoff/pending.
