07: IR drop with the macros at their estimated power
====================================================

Sign-off's ``ir`` check (``signoff run --only ir``) on the layout of run 05,
with the register-file macros taken at 2.5 mW each as the specification has
it. In run 05 the kit's model of the macro still carried its placeholder
internal-power tables, 1.345 pJ a clock edge on both clock pins, so sign-off
counted 55.5 mW of the 75.2 mW in the eight macros, about 6.9 mW each, and the
run record wrongly called them 2.5 mW. Sign-off now reads a copy of the
model without power tables (``scripts/macro_lib.py``) and adds 2.5 mW a
macro through ``power.macro_mw``.

::

   OPEN  ir           0 of 2 items passed, 863 s
           fail drop/VDD: 4.2983 % (at most 2.5), 27.1 mV at macro_clock_buffer_6 (86.508, 68.31)
           fail drop/VSS: 4.3916 % (at most 2.5), 27.7 mV at macro_clock_buffer_6 (86.508, 68.58)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - Cell power, sustained workload
     - 19.7 mW
     - 19.7 mW
   * - Macro power
     - 55.5 mW (kit model)
     - 20.0 mW (8 × 2.5)
   * - Static drop, VDD / VSS
     - 9.3% / 9.4%
     - 4.3% / 4.4%

The worst point lies between the AB and CD rows of the old cluster, at the
middle of the west arm's 137.7 µm M7 straps, which is where the drop estimate in
the specification (section "Drop estimate") puts it: 25.3 mV for the west arm's
power spread evenly, against 27.1 mV measured. This run is the starting point
of the three attempts that follow (runs 08 to 10).
