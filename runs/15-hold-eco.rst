15: hold ECO of both modes on the routed database
=================================================

The flow repairs hold to 10 ps after the clock tree, in the func mode only and
with scan_en free, and routing then took that down: run 12 signed off with
+3.3 ps at FF in both modes, on the path from ``scan_in[4]`` into the first
flip-flop of chain 4, and the shift-mode ECO of that run had found ``ring_in``
at +1.1 ps before its one buffer. The ECO stage now times the routed database
in each mode in turn, with the slow and fast corners loaded and parasitics
extracted from the routed wires, and puts in hold buffers where the fast
corner misses the margin. Port paths are repaired first, to 20 ps, with the
register-to-register paths set aside for that pass, and then every path to
12 ps. Setup is watched at SS with 20 ps kept. The changed nets are routed
again, with the notch pins cut back as in the main routing. Every mode is then
timed at SS, TT and FF before and after the ECO (``eco_before.txt`` and
``eco_after.txt`` in the flow's reports).

The margins are wider than the 10 ps aimed at because sign-off's timing of the
same layout read the worst paths worse than the flow's extraction did. Port
budgets count from the register nearest the mean clock arrival, which each
timer picks on its own parasitics: ``scan_in[4]`` read +6.0 ps at FF and
+11.9 ps at TT in the flow, and +3.3 ps and +5.4 ps at sign-off. Register
paths differed by at most 1.3 ps among the 30 worst.

Flow and sign-off of commit 82d384b, ``make route`` followed by
``signoff run signoff/sangli_mma.toml --only slack,electrical,routing``.
The ECO put in 258 buffers in the func mode (152 on port paths, 106 on
register paths, 515 nets routed again) and 3 in the shift mode (``ring_in``
among them). The router reported no violation after either pass.

::

   eco: func mode, hold 5.2 ps at FF, setup 25.6 ps at SS before
   eco: func mode, 258 hold buffers, 515 nets routed again
   eco: func mode, hold 12.1 ps at FF, setup 25.6 ps at SS after
   eco: shift mode, hold 11.4 ps at FF, setup 1152.0 ps at SS before
   eco: shift mode, 3 hold buffers, 6 nets routed again
   eco: shift mode, hold 12.1 ps at FF, setup 1152.0 ps at SS after

   PASS  electrical   13 of 13 items passed, 413 s
   PASS  slack        36 of 36 items passed, 417 s

Sign-off's worst slack by mode and corner, on run 12's layout and after the
ECO:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, run 12
     - Setup, after
     - Hold, run 12
     - Hold, after
   * - func, SS
     - +58.4 ps
     - +58.4 ps
     - +8.8 ps
     - +32.9 ps
   * - func, TT
     - +288.1 ps
     - +288.1 ps
     - +5.4 ps
     - +21.2 ps
   * - func, FF
     - +372.3 ps
     - +371.9 ps
     - +3.3 ps
     - +10.8 ps
   * - shift, SS
     - +1,157 ps
     - +1,157 ps
     - +12.7 ps
     - +32.9 ps
   * - shift, TT
     - +1,189 ps
     - +1,189 ps
     - +6.3 ps
     - +21.2 ps
   * - shift, FF
     - +1,205 ps
     - +1,205 ps
     - +3.3 ps
     - +10.8 ps

Before the ECO the worst hold at every corner was ``scan_in[4]``, and at FF 29
ends were under 10 ps, 5 of them on port paths (four ``scan_in`` and one
``op_data``). After it the worst hold
is a register path inside the B collector's scan chain
(``b_columns[3899]`` to ``b_columns[3963]`` SI), and the worst port path is
``wr_data[88]`` into the write queue at +17.6 ps at FF. No end is under 10 ps
in either mode at any corner.

The repair command of the ECO keeps to ends that miss the margin. Without that
setting the repair also padded ends that met it, 976 buffers for 26 ends in a
trial on run 12's layout.
