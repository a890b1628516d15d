Sangli-MMA interface
====================

Sangli-MMA computes D = A·B + C on 16x16 tiles, with A and B in BF16 and C and D
in FP32, for up to four tile contexts held in its own register file. The shader
sequencer issues ops on the op port, the vector register file writes operands on
the operand write port and takes results from the result port, and a serial ring
carries lane enables in and sticky status out. This document specifies what is
seen at the ports and in the ring segment. The arithmetic of each element is
specified in :doc:`arithmetic`.

``LANES`` is 8 in this implementation. Where a width or a figure depends on it,
the value for 8 lanes is given.

Ports
-----

All ports except the ring are synchronous to the rising edge of ``clk``. The ring
ports are synchronous to the rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 800 MHz (1.25 ns) in normal operation, 100 MHz in scan shift.
       It may stop only while the block is idle (no op, beat or READ
       outstanding), and the ring master makes no update until it runs again.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin.
   * - ``op_valid``
     - in
     - 1
     - An op is offered on ``op_data``.
   * - ``op_ready``
     - out
     - 1
     - The block takes the op offered in this cycle. Driven by a register.
   * - ``op_data``
     - in
     - 64
     - The op, encoded as in `Ops`_.
   * - ``wr_valid``
     - in
     - 1
     - A write beat is offered on ``wr_addr`` and ``wr_data``.
   * - ``wr_ready``
     - out
     - 1
     - The block takes the beat offered in this cycle. Driven by a register.
   * - ``wr_addr``
     - in
     - 9
     - Beat address, encoded as in `Write beats`_.
   * - ``wr_data``
     - in
     - 256
     - Beat data.
   * - ``rd_valid``
     - out
     - 1
     - A result beat is presented. Driven by a register.
   * - ``rd_ready``
     - in
     - 1
     - The receiver takes the beat presented in this cycle.
   * - ``rd_data``
     - out
     - 256
     - Result beat data. Driven by registers.
   * - ``rd_tag``
     - out
     - 8
     - The tag of the READ op that the beat belongs to. Driven by registers.
   * - ``rd_index``
     - out
     - 5
     - Position of the beat within its READ, 0 to 31. Driven by registers.
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 100 MHz, asynchronous to ``clk``. It must run whenever the
       core runs.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous at the pin.
   * - ``ring_in``
     - in
     - 1
     - Serial data into the segment.
   * - ``ring_shift``
     - in
     - 1
     - Shift the segment by one bit at this ``ring_clk`` edge.
   * - ``ring_update``
     - in
     - 1
     - Apply the segment at this ``ring_clk`` edge (see `Ring`_).
   * - ``ring_out``
     - out
     - 1
     - Serial data out of the segment. Driven by the segment's last register.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Must be 0 in functional operation.
   * - ``test_mode``
     - in
     - 1
     - Test mode. When 1, the ring domain is clocked from ``clk``. Must be 0 in
       functional operation.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. Not specified in functional operation.

Handshakes
~~~~~~~~~~

The op, write and result ports use a valid/ready handshake. A transfer happens
at a rising edge of ``clk`` where both valid and ready are 1. The sender keeps
valid and its data stable until the transfer, except while ``rst_n`` is low.
The block may lower ``op_ready`` or ``wr_ready`` while valid is low or high,
and raises them without waiting for valid. ``rd_valid`` stays high and ``rd_data``, ``rd_tag`` and ``rd_index``
stay stable until the beat is taken.

Ops
---

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Meaning
   * - ``[3:0]``
     - opcode
     - ``0x1`` MMA (D = A·B + C), ``0x2`` MMA_ZC (D = A·B, with C taken as +0),
       ``0x3`` READ (stream D out). Every other value is illegal.
   * - ``[5:4]``
     - context
     - Tile context 0 to 3.
   * - ``[7:6]``
     - reserved
     - Must be 0.
   * - ``[15:8]``
     - tag
     - READ: returned on ``rd_tag`` with every beat. MMA and MMA_ZC: reserved,
       must be 0.
   * - ``[63:16]``
     - reserved
     - Must be 0.

An op with an illegal opcode or a nonzero reserved bit is illegal. It is taken
like any other op, then discarded, and it sets the ``illegal`` status bit. It
takes no part in ordering.

An MMA computes, for every row ``i`` and column ``j`` of the context,
``D[i][j]`` from row ``i`` of A, column ``j`` of B and ``C[i][j]`` as
:doc:`arithmetic` specifies, and writes D over C in the context's C/D tile.
MMA_ZC does the same with every ``C[i][j]`` taken as +0. A READ returns the
context's C/D tile as 32 beats and leaves it unchanged, so an MMA that follows a
READ of the same context without new C beats accumulates onto the previous D.

Write beats
-----------

``wr_addr`` is ``{context[1:0], kind[1:0], index[4:0]}``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - kind
     - Beat
     - ``index``
     - ``wr_data``
   * - 0
     - Row ``i`` of A
     - ``{0, i[3:0]}``
     - ``A[i][k]`` in bits ``[16k+15:16k]``, k = 0 to 15
   * - 1
     - Column ``j`` of B
     - ``{0, j[3:0]}``
     - ``B[k][j]`` in bits ``[16k+15:16k]``, k = 0 to 15
   * - 2
     - Half ``h`` of row ``i`` of C
     - ``{i[3:0], h}``
     - ``C[i][8h+e]`` in bits ``[32e+31:32e]``, e = 0 to 7
   * - 3
     - Illegal
     - any
     - ignored

A beat of kind 3, or of kind 0 or 1 with ``index[4]`` set, is illegal. It is
taken, discarded and sets the ``illegal`` status bit, and takes no part in
ordering. A full tile needs 64 beats: 16 A rows, 16 B columns and 32 C halves.
MMA_ZC needs no C beats.

Result beats
------------

A READ returns 32 beats in order of ``rd_index`` from 0 to 31. Beat ``rd_index``
= ``{i[3:0], h}`` carries ``D[i][8h+e]`` in ``rd_data[32e+31:32e]``, e = 0 to 7,
the same layout as a C beat. ``rd_tag`` is the READ's tag on every beat. Beats of
one READ are not interleaved with beats of another.

Order and interlocks
--------------------

Ops and beats are ordered by the cycle in which they are taken. A write beat
taken in the same cycle as an op counts as the earlier of the two. Every op and
beat sees the effect of all earlier ones on its context and none of later ones.
The block meets this with the following rules, which also give the outcome of
each case where two requests meet.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - MMA after an earlier MMA on the same context
     - Starts after the earlier MMA has written back its last element, so it
       reads the earlier D as its C.
   * - MMA after an earlier READ of the same context
     - Starts after the READ has read the whole tile, so the READ returns the
       old D.
   * - READ after an earlier MMA on the same context
     - Starts after that MMA has written back its last element, and returns its
       D.
   * - READ after an earlier READ
     - READs run one at a time in the order taken, on any contexts.
   * - MMA after an earlier MMA on another context
     - MMAs start in the order taken. The second may start while the first is
       still running (see `Throughput`_).
   * - MMA and READ on different contexts
     - Independent. A READ that waits for its context does not hold back a later
       MMA on another context, and a waiting MMA does not hold back a later READ.
   * - Op after an earlier beat to its context
     - The op waits until that beat is written. MMA and MMA_ZC wait for beats to
       the context's A/B and C/D tiles, READ for beats to its C/D tile.
   * - Beat after an earlier op on its context
     - The beat waits at the head of the beat queue until every earlier op that
       uses its tile has finished with it: an A or B beat waits for earlier MMAs
       on the context, a C beat for earlier MMAs and READs on the context.
       Later beats wait behind it, whatever their context, and ops that do not
       depend on it go on.
   * - Two beats to the same address
     - The later one wins.
   * - Op and beat taken in the same cycle
     - The beat is earlier.
   * - C beats followed by MMA_ZC on the context
     - MMA_ZC ignores C. Its D overwrites the C beats' data.
   * - An op never waits for a later op or beat, and a beat never waits for a
       later op
     - So the two ports cannot block each other.

The op port can take one op a cycle while the block has room for it. The write
port can take one beat a cycle while its queue has room. A beat is written into
the register file one 64-bit word a cycle, A/B beats and C beats in parallel, so
a steady stream of beats alternating between A/B and C is written at one beat
every two cycles.

Throughput
~~~~~~~~~~

With all eight lanes enabled, a tile takes 264 cycles, and back-to-back MMAs on
different contexts follow each other at 264 cycles, provided their operands have
been written and their ops taken early enough. With ``L`` lanes enabled a tile
takes 24·⌈16·⌈16/L⌉/3⌉ cycles. Back-to-back MMAs follow each other at that time,
or every 269 cycles with nine or ten lanes enabled. A READ takes at least 128
cycles and runs in parallel with MMAs on other contexts. The latency from an MMA
being taken to its last element being written back is not specified beyond this.

Status
------

The block keeps five sticky status bits in the core domain. A bit is set by an
event in any cycle and stays set until it is cleared through the ring.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Set when
   * - 0
     - ``invalid``
     - A dot2 step of an MMA returns the invalid-operation NaN.
   * - 1
     - ``nan_in``
     - A dot2 step of an MMA has a NaN among its BF16 inputs.
   * - 2
     - ``overflow``
     - A dot2 step of an MMA rounds a finite sum to an infinity.
   * - 3
     - ``underflow``
     - A dot2 step of an MMA that has a nonzero term flushes its finite sum to
       +0.
   * - 4
     - ``illegal``
     - An illegal op or beat is taken, or an MMA starts while the lane enables
       are all zero.

Only steps of real elements count. :doc:`arithmetic` defines each event.

An illegal op or beat sets ``illegal`` by the second ``clk`` edge after the edge
that takes it. An MMA's events are in the sticky bits before a later READ of its
context returns its first beat.

Ring
----

The block holds one segment of a serial ring that runs through all the
SIMDs' units. The segment is ``LANES`` + 6 = 14 bits long.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Segment bits
     - Field
     - Meaning
   * - ``[7:0]``
     - enable
     - Lane enables, bit ``p`` for lane ``p``. Applied by ``ring_update``.
   * - ``[12:8]``
     - status
     - Status bits 0 to 4 in order. Loaded with the status captured by an update.
   * - ``[13]``
     - clear
     - When 1 at an update, the status bits are cleared as they are captured.

At a rising ``ring_clk`` edge with ``ring_shift`` = 1, the segment shifts one
place towards bit 13: bit 0 takes ``ring_in`` and each bit ``n`` takes bit
``n-1``. ``ring_out`` shows bit 13 and changes only after such an edge. A frame
for one segment is therefore sent with bit 13 first, and the first bit seen on
``ring_out`` before a frame is shifted in is the old bit 13. A chain of ``m``
segments is a shift register of ``14m`` bits.

At a rising edge with ``ring_update`` = 1 and ``ring_shift`` = 0, the segment is
applied:

1. The enable field is copied to the lane-enable register, and the clear bit is
   held.
2. The core captures the enables for MMAs that start later (see
   `Lane enables`_), and copies its sticky status bits into a held copy. If
   the clear bit was set, it clears the sticky bits in the same cycle. An
   event in the cycle of the copy is not in the copy and stays in the sticky
   bits, so every event is reported by exactly one update with clear.
3. The held copy is loaded into the status field of the segment. The enable
   and clear fields keep what was shifted in.

The ring master must wait 8 ``ring_clk`` cycles after an update: ``ring_shift``
and ``ring_update`` must both be 0 at the 7 rising edges that follow the update
edge. The status field is loaded by then. The outcome of a shift or update
during the wait is not specified. ``ring_update`` together with ``ring_shift``
is ignored and the segment shifts.

Lane enables
~~~~~~~~~~~~

An MMA starts when the block first reads its operands (A rows, B columns or C
values). It takes the lane enables that the core holds then and keeps them
until its last element is written back. An MMA takes no enables while it waits
to start, so an update that the core captures more than two ``clk`` cycles
before an MMA starts applies to that MMA. If the enables are all zero, the
MMA runs on all lanes and sets the ``illegal`` status bit when it starts.
Enables change only the lanes that compute and the time a tile takes, never
the results. After a ring reset the lane-enable register holds all ones.

Reset
-----

Each reset is asserted asynchronously at its pin and acts through a
synchronizer of two flip-flops in its own domain, so it takes effect at the
second or third rising edge of its clock after the pin falls, and the domain
leaves reset at the second or third edge after the pin rises. Each pin must stay
low for at least three rising edges of its clock, and the clock must run during
reset. No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Core domain
     - Ring domain
   * - ``rst_n`` alone
     - Ops and beats that were taken and not finished are dropped, a running
       READ stops, the sticky status is cleared, and ``rd_valid``,
       ``op_ready`` and ``wr_ready`` are 0. Each A, B, C or D value that a
       dropped MMA or beat would have written holds its old or its new value,
       and the rest keep theirs. The core keeps no lane enables: MMAs taken
       after the reset start only once it has captured the ring's enables
       again, which it requests by itself within 20 ``ring_clk`` cycles of
       leaving reset.
     - Not affected. Shifts and updates go on. An update during a core reset
       is applied, and its status field is loaded within the wait, with the
       cleared status (00000) if the core captures it in reset. The core takes
       the last update's enables when it leaves reset.
   * - ``ring_rst_n`` alone
     - Not affected. The core keeps the lane enables it last captured, and
       ignores the ring while the ring is in reset and for three ``clk`` cycles
       after.
     - The segment is cleared to zeros, the lane-enable register is set to all
       ones, and an update in progress is abandoned. ``ring_out`` is 0.
   * - Both
     - As for ``rst_n`` alone.
     - As for ``ring_rst_n`` alone.

``op_ready`` and ``wr_ready`` rise at the first rising edge of ``clk`` after the
core leaves reset, that is, at the third or fourth edge after ``rst_n`` rises.
A sender may raise valid in the first cycle after ``rst_n`` rises and hold it
until it is taken. From the fall of ``rst_n`` until it rises, a sender may drop
valid or change its data. The ring takes no shift or update from the fall of
``ring_rst_n`` until its rise and at the first three rising edges of
``ring_clk`` after the rise; the master may shift or update from the fourth edge
on.

Pins
----

The op port is on the west edge on M4. The operand write port is on the notch
edge that faces east and the result port on the notch edge that faces north,
on M4 and M5. The ring, clocks, resets and scan ports are on the south edge on M5.
The notch ports follow the vector register file's bit order, given below from
the inner corner of the L outward. A bus runs from its first bit to its last.

.. csv-table:: Notch pin order
   :file: notch_pins.csv
   :header-rows: 1

Timing at the ports
-------------------

Inputs of the op port arrive 500 ps after the ``clk`` edge, of the operand write
port 560 ps and of the result port (``rd_ready``) 625 ps. Outputs of the op,
operand write and result ports must be stable 500, 560 and 625 ps before the
next edge. Ring inputs and outputs have 5 ns against ``ring_clk``. The ready
outputs and the result outputs come from registers, because the budgets leave
less than a cycle for a path from an input to an output.
