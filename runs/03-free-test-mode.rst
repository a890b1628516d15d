03: test_mode left free in the flow
===================================

The flow reads the functional SDC with scan inputs left free, so that hold
repair also sees shift paths. In the first version ``test_mode`` was left free
as well. The ring registers were then clocked by ``clk`` through the test
clock mux, and their ring ports, which have 5 ns against ``ring_clk``, were
timed against the 1.25 ns core clock.

::

   place checks: worst slack -3947.4 ps, total negative slack -101831.4 ps

All 26 failing endpoints were ring registers (for example ``ring_update`` to
``u_ring.en_reg[1]``). Timing repair would have chased them in every later
stage. The functional SDC now holds ``test_mode`` at 0 in every case and
leaves only ``scan_en`` free for the flow. Run 04 shows no such endpoint.
