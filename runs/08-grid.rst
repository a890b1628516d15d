08: IR attempt 1, wide M5 straps
================================

The first attempt changes only the grid. M7 already takes 24.2% of its tracks
with the widest strap of its width table (0.544 µm every 5.616 µm a net), so
it cannot add conductance. M5 was widened from 0.12 µm to 0.408 µm every
5.4 µm, and over each macro to 0.408 µm every 2.16 µm, where few signals use
M5. By the drop estimate of the specification this raises the grid's north-south conductance from
0.290 S to 0.405 S and lowers every drop by 28%. The M6/M7 and M5/M6 crossings
keep their via arrays, and the M6/M7 arrays their 0.08 µm cut pitch.

Flow with the synthesis of run 05, floorplan unchanged (8 threads, 4 minutes to
GDS), then ``signoff run --only ir``.

::

   OPEN  ir           0 of 2 items passed, 1003 s
           fail drop/VDD: 3.4902 % (at most 2.5), 22 mV at macro_clock_buffer_6 (86.454, 68.85)
           fail drop/VSS: 3.4449 % (at most 2.5), 21.7 mV at macro_clock_buffer_6 (86.454, 68.58)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - M5 strap share
     - 9.5%
     - 21.7%
   * - Global route overflow
     - 0
     - 3 edges
   * - Setup slack, flow's report
     - +72.5 ps (sign-off)
     - +87.9 ps
   * - Static drop, VDD / VSS
     - 4.3% / 4.4%
     - 3.5% / 3.4%

The drop fell by 19%, less than the 28% of the estimate, because the current of
the macros spreads through M6 to the M7 straps and M6 was left alone. The worst
point stays between the macro rows: the grid alone cannot take the macros'
20 mW from the middle of the west arm to the edges (2.9% by the estimate).
