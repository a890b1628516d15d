Sangli-MMA specification
========================

Sangli-MMA is the matrix multiply-accumulate unit of a shader core SIMD. It
computes D = A·B + C on 16x16 tiles, with A and B in BF16 and C and D in FP32,
for four tile contexts held in its own register file. Each output element is a
chain of eight dot2 steps over adjacent product pairs, as described in the
arithmetic reference "RDNA 3 matrix accelerator internals", section "WMMA
arithmetic details". The bit-level rules of a step are specified in
:doc:`arithmetic`, and the bit-exact reference model is ``model/mma_model.py``.

The block runs at 800 MHz on ASAP7 with the metal stack cut to M7. It is
hardened flat as one level, ``sangli_mma``, with eight register-file macros.
What is seen at the ports (ops, beats, result beats, ordering, status, ring
and reset) is specified in :doc:`interface`. This document specifies how the
block is built to meet it, and derives the sizes and margins that the
implementation is held to.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Name
     - Value
     - Notes
   * - ``LANES``
     - 8
     - Lanes that compute in parallel. Values from 6 to 10 are legal in the
       RTL, but only 8 is built and closed (see `Tile schedule`_).
   * - ``SLOTS``
     - 3
     - Outputs interleaved in each lane, set by the three-cycle accumulator
       loop.
   * - ``CONTEXTS``
     - 4
     - Tile contexts. Each owns one A/B bank and one C/D bank.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Mode
     - Period
     - Domain
   * - ``clk``
     - ``func``
     - 1.25 ns
     - The core: op queue, write path, engine, lanes, read-out, status and
       the register-file macros (``rclk`` and ``wclk``).
   * - ``ring_clk``
     - ``func``
     - 10 ns
     - The ring segment and the lane-enable register. Asynchronous to
       ``clk``.
   * - ``clk``
     - ``shift``
     - 10 ns
     - Every flip-flop, the ring domain included, with ``test_mode`` at 1.

The ring domain is clocked from the output of ``mma_clock_mux``, which selects
``clk`` when ``test_mode`` is 1 and ``ring_clk`` otherwise. ``test_mode`` is a
constant in each mode (0 in ``func``, 1 in ``shift``). Each lane has its own
clock gate (see `Test structures`_), synthesis gates the registers whose
enables pay (see `Clock gating`_), and every other core flip-flop is on the
ungated ``clk`` tree.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each goes through its
own ``mma_reset_sync`` of two plain D flip-flops, which gives an active-high
synchronous reset for its domain. Every flip-flop is a plain D flip-flop
with no reset pin, because ASAP7 has no scan flip-flop with an asynchronous
reset. Only control and valid state takes the reset: queues, scoreboard
counters, sequencer counters, handshakes, status and ring. Datapath registers
(collectors, crossbar, staging, queue data, lane pipeline and write-back
buffer) have no reset and are qualified by valid bits. This keeps a reset gate
off nearly all of the roughly 13,000 D pins (see `Sizes`_).

Clock gating
------------

Beside the eight lane gates of the RTL (``mma_clock_gate``, one ICGx1 over a
lane's 451 flip-flops with a tree of two or three levels behind it), synthesis
turns register enables into clock gates. Since release 1.3 the gates are chosen
by enable and activity at the sustained workload:

* registers that share an enable of 8 bits or more share one gate, an ICGx2
  over at most 64 bits, with the tree that layout builds behind it (one to
  three levels, never deeper than behind a lane gate);
* a register whose enable is high in most cycles keeps its multiplexer: the
  sequencer's slot registers, enabled in 72% of the workload's cycles;
* every gate's test enable is on ``scan_en``, so that shift opens every gate.

Each gate's clock pin (2.06 fF) toggles in every cycle, so a gate pays only
where its enable is low in most cycles; release 1.2 had 1,154 gates of eight
flip-flops on ICGx1, whose clock pins alone loaded the ungated tree with 2.4 pF.
No gate enable comes from a port.

The tree builder and the clock-net repair after it aim at 60 ps of slew on
clock paths at SS, which keeps sign-off's 60 ps limit at the clock pins (TT)
with a margin. The tree keeps the builder's own balance, and the repair steps
after it change no clock cell. Each port group's mean clock insertion (``op``,
``wr``, ``rd``) stays within 10 ps of release 1.2's at SS and FF in each grade,
since the chip balances its 24 blocks to it (:doc:`integration`, section
"Clocks and resets"); the port skew check holds this against release 1.2's
figures. In the 937.5 MHz grade three of the read-out's five gates are clocked
through a BUFx4f for that reason, and the macro ``u_bank_cd_0`` through a
BUFx10 (see `Speed grade 937.5 MHz`_).

Register file
-------------

Eight ``fakeregfile_128x64`` macros hold the four contexts. Each macro is a
1R1W array of 128 words of 64 bits with a bit write mask, and sits in its own
``mma_regfile_bank`` wrapper. Read data appears after the ``rclk`` edge that
samples the read, so it is used in the following cycle. A read and a write of
one word at the same edge return the old data.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Bank
     - Words
     - Contents
     - Layout
   * - AB\ *k*
     - 0 to 63
     - A of context *k*
     - Row *i* in words 4\ *i* to 4\ *i* + 3. Word *w* of the row holds
       A[*i*][4\ *w* + *e*] in bits [16\ *e* + 15 : 16\ *e*], *e* = 0 to 3.
   * - AB\ *k*
     - 64 to 127
     - B of context *k*
     - Column *j* in words 64 + 4\ *j* to 64 + 4\ *j* + 3. Word *w* of the
       column holds B[4\ *w* + *e*][*j*] in bits [16\ *e* + 15 : 16\ *e*].
   * - CD\ *k*
     - 0 to 127
     - C, then D, of context *k*
     - Element (*i*, *j*) in half *h* = *j* mod 2 (bits [32\ *h* + 31 :
       32\ *h*]) of word 8\ *i* + ⌊\ *j*/2⌋. D overwrites C in place.

A write beat fills four consecutive words of one bank, one word a cycle. Each
bank is exactly full: A and B take 2 × 16 × 16 × 16 bits = 8,192 bits, and C/D
takes 16 × 16 × 32 bits = 8,192 bits. The file holds 65,536 bits in total.

An AB bank is read by the engine and written by the write path. A CD bank is
read by the engine for C values or by the read-out, and written by the write
path or by the write-back. The ordering rules keep the two users of one port
on different contexts, so the selection at each bank is by context alone. Each consumer
selects the returning data of its bank with a registered context, through a
4:1 bank mux in the cycle after the read.

The macro comes with a single typical Liberty view and no power data. Its
arcs are derated by 10% at every corner, and every figure that depends on it
is an estimate.

Units
-----

The RTL has one module a file, named ``mma_*``, under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Unit
     - Function
   * - ``mma_op_queue``
     - Takes ops, decodes them and checks the reserved bits. Holds an MMA
       queue and a READ queue of two entries each, both issued in order, and
       the per-context scoreboard. ``op_ready`` is registered.
   * - ``mma_write_path``
     - Takes write beats into a queue of four entries behind a registered
       ``wr_ready``. Interlocks the head beat against earlier ops on its
       context. Two staging registers (AB and CD) write their beats' words
       into the banks, one word a cycle each, in parallel.
   * - ``mma_regfile_bank`` (8)
     - Macro wrapper.
   * - ``mma_tile_sequencer``
     - Column-to-lane map, group, slot and step counters, A, B and C read
       addresses, lane valid bits and write-back tags. Holds a current and a
       next MMA.
   * - ``mma_a_collector``
     - The three A rows of the current group and of the next group.
   * - ``mma_b_collector``
     - For each lane, its current and next B column.
   * - ``mma_c_collector``
     - For each lane and slot, the C value for the next group's step 0.
   * - ``mma_crossbar``
     - Registers, for each lane and cycle, the A pair of the slot's row
       (common to all lanes), the B pair of the lane's column and, at step 0,
       its C value. This register is the lane's X stage.
   * - ``mma_lane`` (``LANES``)
     - One dot2 step a cycle, three interleaved outputs.
   * - ``mma_writeback``
     - Gathers finished elements and writes adjacent columns as masked 64-bit
       words into the C/D bank.
   * - ``mma_readout``
     - Runs a READ. Reads the 128 words of a C/D bank and presents them as
       32 registered beats.
   * - ``mma_status``
     - Sticky status, the captured lane enables and the core side of the ring
       handshakes.
   * - ``mma_ring``
     - Ring segment, lane-enable register and the ring side of the
       handshakes, in the ring domain.
   * - ``mma_sync``, ``mma_reset_sync``
     - Two-flop synchronizer and reset synchronizer.
   * - ``mma_clock_gate``, ``mma_clock_mux``
     - Integrated clock gate with test enable, and the test clock select.

Lane pipeline
~~~~~~~~~~~~~

A step entering the X register at edge *t* reaches the accumulator at edge
*t* + 4.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work ending in the stage's register
   * - X
     - Crossbar selection: A pair, B pair, C at step 0, valid, first and last.
   * - P
     - Subnormal inputs flushed, two exact 8x8 significand products, exponent
       sums and operand classes.
   * - S1
     - Maximum exponent of the three terms, alignment with truncation 24 bits
       below it, sign correction.
   * - S2
     - Three-term add.
   * - acc
     - Normalization, flush to +0 below the cutoff, FP32 round to nearest
       even, overflow, and NaN priority (input, then invalid, then
       accumulator).

The loop from the accumulator through S1 and S2 back to the accumulator holds
exactly three registers. The three slots of a lane occupy these three
registers in turn, so step *k* + 1 of a slot enters X three cycles after step
*k*. Step 0 takes the C value from X in place of the accumulator. After step 7
the accumulator holds the element, which goes to the write-back.

Tile schedule
-------------

With all eight lanes enabled, lane *l* owns columns *l* and *l* + 8. Every
lane walks the same 32 outputs: column *l* rows 0 to 15, then column *l* + 8
rows 0 to 15. The outputs are taken three at a time as a group, one in each
slot. A group lasts 24 cycles, and in cycle *c* of a group each lane works on
slot *c* mod 3 at step ⌊\ *c*/3⌋. All lanes therefore work on the same row in
the same cycle, and one A pair serves every lane. The last group holds two
outputs and an empty slot, which gives 11 groups and 264 cycles a tile.

With *L* lanes enabled, the enabled lanes are ranked in order of their
numbers, and the lane of rank *q* owns columns *q* + *L*·\ *n* for *n* = 0, 1,
and so on while the column is below 16. Each lane walks 16·⌈16/\ *L*\ ⌉
outputs, and a lane whose column would be 16 or more leaves that output empty.
A tile takes

   cycles = 24 · ⌈16 · ⌈16/\ *L*\ ⌉ / 3⌉

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Lanes *L*
     - Outputs a lane
     - Groups
     - Cycles a tile
     - Products a lane and cycle
   * - 6
     - 48
     - 16
     - 384
     - 1.78
   * - 7
     - 48
     - 16
     - 384
     - 1.52
   * - 8
     - 32
     - 11
     - 264
     - 1.94
   * - 9
     - 32
     - 11
     - 264
     - 1.72
   * - 10
     - 32
     - 11
     - 264
     - 1.55

With nine or ten lanes enabled, back-to-back MMAs follow each other every 269
cycles. Only eight lanes keep each lane near two products a cycle, because 8
divides 16. Another lane count needs a schedule that keeps two products a
lane-cycle, costed before it is chosen, and a throughput goal restated for it.
At eight lanes a tile is 4,096 products in 264 cycles, 15.5 a cycle against a
peak of 16.

The engine holds a current and a next MMA. The next MMA's collectors are filled
during the current one's last groups. With up to eight lanes enabled, its first
group follows the current one's last group directly, so the pipeline drains
under the next tile and back-to-back MMAs follow each other at the tile time,
264 cycles at eight lanes. A group starts only when its A rows, its B columns
and its C values are all present, and otherwise waits at the group boundary.
Once started, a group runs its 24 cycles without a stall.

Effective lane mask
~~~~~~~~~~~~~~~~~~~

An MMA takes no lane enables when it issues into the engine, where it may wait
in the next slot. Its lane mask, ranks, lane count, column count and
zero-enable flag follow ``lane_enable`` until its prefetch begins, at the first
read of its A rows, B columns or C values, and are fixed from then until its
last write-back. The effective mask is the captured enables of the lanes that
exist, or all lanes if that is zero, and the ``illegal`` event for zero
enables is raised when the prefetch begins. The MMA uses this mask for its
lane map, its collector loads and the lane clock gates. A ring update that the
core captures while an MMA waits therefore changes that MMA if the capture
comes more than two cycles before its prefetch begins.

Data movement
~~~~~~~~~~~~~

The A collector loads a group's three rows (12 reads) into one of its two group
slots once the group two before it has finished. The B collector has two
column registers a lane, used alternately by a column counter that runs on
across tiles, so column *n* + 2 reuses the register of column *n* once that
column's last group has finished. A column load is four reads for each lane
with a valid column. The C collector holds one FP32 value a lane and slot for
the next group. It reads, for each slot, the C/D words that cover the enabled
lanes' columns (at most four words with eight lanes) once the current group
has taken its C in cycles 0 to 2. MMA_ZC reads no C.

Each cycle the engine issues at most one AB-bank read, with A rows ahead of B
columns when the next group's rows are due, and one CD-bank read. The
write-back delays the sequencer's tag (context, row, column index, lane valid
bits, slot) to match the lane latency, gathers the results of each slot in a
buffer of three slot entries, and drains it as masked writes. Word 8\ *r* +
*m* holds columns 2\ *m* and 2\ *m* + 1, and each half is written only if its
lane computed it.

The accesses of one tile at eight lanes are listed below, each against the 264
cycles of the tile.

.. list-table::
   :header-rows: 1
   :widths: 28 42 14 16

   * - Bank port
     - Traffic
     - Words
     - Share of 264
   * - AB read
     - A rows, 32 × 4 words. B columns, 16 × 4 words.
     - 192
     - 73%
   * - CD read
     - C values, 32 slots × 4 words.
     - 128
     - 48%
   * - CD write
     - D, 32 slots × 4 words.
     - 128
     - 48%

Fetching the row of the last group's empty slot adds four AB reads. The A
rows of a group need 12 of its 24 cycles, so each group leaves 12 AB cycles for
B columns. The next tile's first columns (32 reads) fit in the 60 free cycles
of the current tile's last five groups, and its second columns fit in the
first five groups of its own tile in the same way.

The operand write port needs 64 beats for a full tile: 16 A rows and 16 B
columns into the AB bank, and 32 C halves into the CD bank, four words each.
The AB and CD staging registers write in parallel, 128 words each, so with
A/B and C beats alternating a tile's operands are written in 128 cycles, about
half of the tile interval. A READ reads 128 words and takes at least 128
cycles. Writing the next context's operands and reading the last context's D
can therefore both keep pace with the sustained MMA rate.

Bank accesses per op
~~~~~~~~~~~~~~~~~~~~

An MMA reads each A row once in every pass over the columns, each B column
and each C word once, and writes each D word once. With *L* lanes in the
effective mask it makes *P* = ⌈16/\ *L*\ ⌉ passes in *G* = ⌈16\ *P*/3⌉
groups. Its AB bank gets 12\ *G* reads for the A rows, the rows of the empty
slots included, and 64 for the B columns. Pass *n* covers columns *nL* to min(*nL* + *L* − 1, 15), which lie in
*W*\ :sub:`n` words of each C/D row, so the CD bank gets 16·Σ\ *W*\ :sub:`n`
reads for C and as many writes for D. MMA_ZC reads no C and writes the same D
words.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Lanes *L*
     - Passes *P*
     - Groups *G*
     - AB reads
     - CD reads for C, CD writes for D
   * - 1
     - 16
     - 86
     - 1,096
     - 256
   * - 2
     - 8
     - 43
     - 580
     - 128
   * - 3
     - 6
     - 32
     - 448
     - 176
   * - 4
     - 4
     - 22
     - 328
     - 128
   * - 5
     - 4
     - 22
     - 328
     - 160
   * - 6
     - 3
     - 16
     - 256
     - 128
   * - 7
     - 3
     - 16
     - 256
     - 144
   * - 8
     - 2
     - 11
     - 196
     - 128

A READ reads its CD bank 128 times, and a legal beat writes four words of its
bank. Illegal ops and beats, idle cycles and the reset make no access. Over
any stretch that begins and ends with the block idle, the macros' reads and
writes therefore add up to these counts for the ops and beats taken in it, and
the testbench holds the block to them.

Ordering and hazards
--------------------

The order of ops and beats, and the outcome wherever two requests meet on one
context, bank or cycle, are specified in :doc:`interface`, section "Order and
interlocks". The implementation meets them as follows.

Each accepted op and beat takes a snapshot of the earlier work it depends on,
as counters that count down on completion events. An MMA counts earlier MMAs
and READs outstanding on its context and earlier beats pending to its AB and
CD banks. A READ counts earlier MMAs on its context and earlier beats to its CD
bank. A beat counts earlier ops that use its bank: MMAs for an A or B beat, and
MMAs and READs for a C beat. A beat accepted in the same cycle as an op is
counted as earlier than the op. A queued op issues when its counters are zero,
and an MMA also waits until the core holds captured lane enables. A beat waits
at the head of the write queue until its counters are zero, and the beats
behind it wait with it.

MMAs and READs issue from separate in-order queues, so a READ waiting for its
context's MMA does not hold back a later MMA on another context. An op never
waits for a later beat and a beat never waits for a later op, so the two ports
cannot block each other. The completion events are the last write-back of an
MMA (``mma_done``), the last bank read of a READ (``read_done``) and the last
word of a beat (``beat_done``).

Ring and crossings
------------------

The ring segment is ``LANES`` + 6 = 14 bits, with the bit order given in
:doc:`interface`, section "Ring". The segment shifts one bit a ``ring_clk``
cycle while ``ring_shift`` is high, and ``ring_out`` is the segment's last
register. The lane enables and sticky status reach the other domain through
two handshakes on levels, each carried by synchronizers, and all data that
crosses is held stable while its qualifier passes through a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Domain
     - Function
   * - ``seg[13:0]``
     - ring
     - Segment. Reset to zeros.
   * - ``en_reg``
     - ring
     - Lane-enable register, loaded from the segment by an update. Reset to
       all ones.
   * - ``clear_hold``
     - ring
     - The update's clear bit.
   * - ``upd_req``, ``pending``
     - ring
     - Update request, and a status load still owed to the segment.
   * - ``mask_ans``
     - ring
     - Answer toggle for the core's mask request.
   * - ``lane_enable``, ``mask_valid``
     - core
     - Captured lane enables, and whether they have been captured since the
       core reset.
   * - ``sticky[4:0]``, ``held[4:0]``
     - core
     - Sticky status, and the copy returned to the ring. The core reset
       clears ``sticky`` and leaves ``held``.
   * - ``upd_ack``
     - core
     - Update acknowledge. Cleared by the ring reset, not by the core reset.
   * - ``mask_req``
     - core
     - Mask request. Set by the core reset, cleared when enables are
       captured out of reset.

Update handshake
~~~~~~~~~~~~~~~~

The update is a four-phase handshake on ``upd_req`` and ``upd_ack``.

1. An update (``ring_update`` high, ``ring_shift`` low, handshake idle) loads
   ``en_reg`` from the enable field and ``clear_hold`` from the clear bit, and
   raises ``upd_req`` and ``pending``.
2. When the synchronized request is high and ``upd_ack`` is low, the core
   captures ``en_reg`` into ``lane_enable``, sets ``mask_valid``, clears
   ``mask_req``, copies ``sticky`` into ``held`` and raises ``upd_ack``. In
   the same cycle it clears ``sticky`` if ``clear_hold`` is set. An event in
   that cycle is added after the clear, so no event is lost between copy and
   clear.
3. When the synchronized acknowledge is high, the ring loads ``held`` into the
   status field if ``pending`` is still set, and drops ``upd_req``. A shift
   before this point clears ``pending``, so the shifted data is kept.
4. The core drops ``upd_ack`` when it sees the request low. The handshake is
   busy while ``upd_req`` or the synchronized acknowledge is high, and an
   update in that time is ignored.

The core answers a request within four ``clk`` cycles (5 ns), half a
``ring_clk`` cycle. The status field is then loaded at the third ``ring_clk``
edge after the update, and the handshake is idle after the fifth. The wait of
eight ``ring_clk`` cycles that :doc:`interface` asks of the ring master leaves
two edges of margin.

The core answers an update during a core reset too, because that reset leaves
``upd_ack`` and ``held`` alone. A capture in reset copies the cleared
``sticky`` (00000) into ``held`` and loads ``lane_enable`` like any other,
while ``mask_req`` stays set, so after the reset the core requests the enables
again and runs with the last update's enables. An update during a core reset,
or one whose handshake is open when the reset begins, therefore loads the
status field within the master's wait like any other, and the ring needs no
knowledge of the reset.

Mask request after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears ``mask_valid`` and sets ``mask_req``, which stays high
until enables are captured. While the synchronized ``mask_req`` is
high, the ring flips ``mask_ans`` at once and then every eight ``ring_clk``
cycles. On a change of the synchronized ``mask_ans``, the core captures
``en_reg``, sets ``mask_valid`` and clears ``mask_req``. This path carries
enables only, with no status copy, clear or acknowledge, so an answer that
repeats does no harm. MMAs wait for ``mask_valid``, so the lane enables are
always taken through the handshake and not sampled unsynchronized.

Counted in edges from the pins, ``mask_req`` rises at the third ``clk`` edge
after ``rst_n`` falls, and the ring answers at the third ``ring_clk`` edge
after that and at every eighth edge from there. The core takes an answer at
the third ``clk`` edge after it, provided that edge is not before the third
``clk`` edge after ``rst_n`` rises, which is the first edge out of reset.
Answers before it are lost in the reset. An MMA taken during the reset
therefore starts a fixed number of cycles after the first answer that lands
out of reset, whatever the length of the reset, and the testbench checks this
for resets that end anywhere between two answers.

Resets and the handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~

Both handshakes work on levels, because a reset of either domain alone must
not make the other side act, and a short core reset must not lose the
request. A toggle would return to zero when its domain is reset, and the other
side would read that as an event. A falling ``upd_req`` or ``upd_ack`` only
completes a handshake, and no capture, copy or clear is tied to it. ``mask_req`` is a
level that holds from the core reset until the capture, and the ring repeats
its answer until it sees the request fall, so an answer that arrives while the
core is in reset is sent again.

The ``mask_ans`` edge detector is loaded with its synchronizer's output while
the core is in reset, so nothing pulses until the chain holds real data. The
ring's synchronized reset is brought into the core through ``mma_sync``, and
the core ignores ``upd_req`` and ``mask_ans`` while it is high and for three
``clk`` cycles after, during which the detector is also loaded.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Signal
     - Direction
     - Scheme
   * - ``upd_req``
     - ring to core
     - Two-flop synchronizer.
   * - ``upd_ack``
     - core to ring
     - Two-flop synchronizer.
   * - ``mask_req``
     - core to ring
     - Two-flop synchronizer.
   * - ``mask_ans``
     - ring to core
     - Two-flop synchronizer and a reset-safe edge detector.
   * - synchronized ring reset
     - ring to core
     - Two-flop synchronizer.
   * - ``en_reg``, ``clear_hold``
     - ring to core
     - Held data, qualified by the synchronized ``upd_req`` or ``mask_ans``.
   * - ``held``
     - core to ring
     - Held data, qualified by the synchronized ``upd_ack``.
   * - ``rst_n``, ``ring_rst_n``
     - pin to domain
     - Reset synchronizers.

``en_reg`` and ``clear_hold`` change only on an accepted update, which cannot
happen while the handshake is busy, so they are stable from before
``upd_req`` rises until the core has acknowledged. Against ``mask_ans`` they
are stable for at least one ``ring_clk`` cycle (10 ns) after the flip, and the
core captures within four ``clk`` cycles (5 ns) of it. ``held`` is written
in the cycle that raises ``upd_ack`` and is not written again before the next
request.

Test structures
---------------

Scan is full, in 16 chains whose lengths are within 10% of each other. The RTL
holds plain D flip-flops and leaves ``scan_in`` unread and ``scan_out`` tied
low. After the floorplan the flip-flops are swapped for scan flip-flops, and
after the first global placement the chains are stitched by location. The scan
ports are listed as inserted in the sign-off configuration.
``scan_en`` drives every scan flip-flop and the test enable of every clock
gate, through its own buffer tree. With about 13,000 flip-flops (see `Sizes`_)
a chain holds about 800, and one load takes about 8 µs at 100 MHz.

Each lane's flip-flops, the X register among them, are clocked through an
``mma_clock_gate`` (ICG with test enable). Its enable is the core reset or the
lane's active bit, which the sequencer holds from the start of an MMA's
prefetch until its last write-back for every lane in that MMA's effective
mask. An MMA that waits in the next slot opens no gate. A lane stops only when
its work is done, and every flip-flop sees clock edges while reset is
asserted.

With ``test_mode`` at 1, ``mma_clock_mux`` clocks the ring domain from
``clk``, so every flip-flop shifts on one clock. ``test_mode`` and
``scan_en`` must be 0 in functional operation.

Verification
------------

The testbench sees the block only at its ports and through the read and
write counts of the register-file model (see `Bank accesses per op`_). Some
control logic guards states that the schedule never reaches, or affects only
power, so a fault in it changes nothing that the testbench can see. The
reasons are given below, so that such a fault is not taken for a gap in the
tests.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Why no port or count shows it
   * - Lane clock gate enables and test enables
     - A gate held open clocks an idle lane, whose X register then loads
       invalid slots. Its events and results are qualified by valid bits that
       stay low, so only power changes. A lane clock cannot be observed
       without a reference into the block, and sign-off simulation models the
       gate cell from its timing view.
   * - A-rows-present and C-values-present flags of the collectors
     - The A rows of a group are fetched with first claim on the AB port from
       the start of the group two before it, and are loaded by cycle 14 of
       the group before it. The C values are fetched from cycle 3 of the group
       before and are loaded by cycle 20. The B columns of an MMA's first
       group are read only in cycles that its A rows leave free, so they
       always come last. A group therefore never waits for A or C, and a
       flag that is set early starts no group early.
   * - A-done and B-done bits of a job
     - They are read again only after the fetch pointer has passed the other
       job and come back. The next MMA's A rows and last B columns are read
       at least 44 cycles after the current MMA's last group ends, and the
       current MMA retires about 20 cycles after that group, so its slot is
       free or holds a new MMA by then.
   * - Bit 8 of the output counter in the plan of the next group
     - The counter stops at 255, the first output of the last group at one
       lane, and is cleared when the last group starts.
   * - Running term of the C release, and the group start term of the step
       select
     - Whenever no group runs, the slot select stands at slot 0 and the step
       select at step 0, the values that a group start loads. The C release,
       which needs slot 2, cannot fire outside a group, and a start that did
       not load the step select would find it at step 0 already.
   * - Length of the core's quiet window after a ring reset (1 to 3 cycles)
     - The ring changes ``mask_ans`` or ``upd_req`` one ``ring_clk`` period
       (eight ``clk`` cycles) after its reset falls at the earliest, and the
       core sees the change two or three cycles later again. By then the
       window has ended, whether it lasts one, two or three cycles.

Floorplan
---------

Outline
~~~~~~~

The outline is an L in a 3:2 bounding box W x H, with the north-east corner of
0.4 W x 0.45 H cut out for the vector register file. The L covers

   W·H − 0.4 W · 0.45 H = 0.82 W·H

About 6,500 µm² of cells and 2,250 µm² of macros (8 × 8.36 µm × 33.6 µm =
2,247 µm²) at 50% utilization need 17,500 µm². With W = 1.5 H this gives
W·H = 21,340 µm², H about 120 µm and W about 180 µm. The notch is then about
72 µm x 54 µm, with its inner corner at (0.6 W, 0.55 H), about (108 µm,
66 µm).

The cell estimate is low against the flip-flop count below. About 13,000 scan
flip-flops of 0.3645 µm² (SDFHx1) take 4,700 µm² by themselves. The outline is
therefore set from the area of the synthesized netlist with the same rule,
W = √(3.66 · (cells + macros)) for cell and macro area in µm², with every
flip-flop counted at the size of the scan flip-flop that replaces it after the
floorplan. The outline is frozen at RTL freeze.

Pins
~~~~

The notch pins follow the vector register file's bit order, from the inner
corner outward, as :doc:`interface` lists in section "Pins". ASAP7 has
horizontal M4 and vertical M5 at a pitch of 0.048 µm.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 14 30

   * - Edge
     - Layer
     - Length
     - Pins
     - Tracks a pin
   * - Notch, facing east (operand write)
     - M4
     - 0.45 H, 62.1 µm
     - 267
     - 1,294 tracks, 4.8
   * - Notch, facing north (result)
     - M5
     - 0.4 W, 82.9 µm
     - 271
     - 1,728 tracks, 6.4
   * - West (op)
     - M4
     - H, 137.7 µm
     - 66
     - 2,869 tracks, 43
   * - South (clocks, resets, ring, scan)
     - M5
     - W, 206.9 µm
     - 42
     - 4,311 tracks, 103

The write edge carries ``wr_valid``, ``wr_ready``, 9 address and 256 data
pins, and the result edge ``rd_valid``, ``rd_ready``, 256 data, 8 tag and 5
index pins. Power straps on M5 take some of the result edge's tracks, which
the pin placement must skip. Even with a fifth of the tracks lost, both notch
edges keep more than three free tracks a pin. The north and east edges carry no
pins.

Placement
~~~~~~~~~

The macros are kept in R0 or MY, so that their M4 pins face the logic
horizontally, with 2 µm halos. They stand in two rows of four, one row of each
kind, and each row lies near an outline edge where the chip grid feeds the M7
straps, so that their current has a short way along M7 (see "Power grid"). In
each row two back-to-back pairs face each other across a 20 µm pin channel,
the backs of a pair 4 µm apart. A row of four takes 61.4 µm x 33.6 µm, and
65.4 µm x 37.6 µm with its halos.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Row
     - Place
     - Reason
   * - AB banks
     - West arm, against the north edge (x 48 to 110 µm, y 99.4 to 133 µm),
       14 µm from the operand write edge
     - The write path fills them from the write edge beside them, and the
       north edge feeds their M7 straps 4.7 µm away.
   * - CD banks
     - East arm, under the result edge (x 130 to 192 µm, y 32.4 to 66 µm),
       6 µm east of the inner corner
     - The read-out drains them through the result edge above them, and the
       notch edge feeds their 75.6 µm M7 straps 9.6 µm away.

The write path sits along the operand write edge and the read-out along the
result edge. The sequencer, collectors, crossbar and write-back fill the inner
corner between the two rows, and the lanes spread over the rest of both arms.
The op queue sits at the west edge with a registered path to the sequencer,
and the ring, reset synchronizers and clock entry sit at the south edge. The
A and B operands travel from the AB row to the lanes and collectors across the
inner corner, and the C and D values between the lanes and the CD row, on M4
to M7. A check in CI holds the placed design to these rules (utilization,
keep-outs, pin sides, macro orientation, scan chains and routing layers).

An earlier placement kept both rows as one cluster against the inner corner,
the AB row above the CD row. The CD row then lay in the middle of the west
arm's 137.7 µm straps, the farthest point from any feed, and its current
alone took the static drop to 4.3% (run 07).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - Follow-pins on the cell rows.
   * - M5
     - vertical
     - Straps 0.408 µm wide every 5.4 µm for each net, and over each macro
       straps 0.408 µm wide every 2.16 µm that join its M4 supply stripes.
   * - M6
     - horizontal
     - Straps 0.288 µm wide every 4.32 µm for each net.
   * - M7
     - vertical
     - Straps 0.544 µm wide (the widest in the width table) every 5.76 µm
       for each net, centred on tracks. Their ends at the outline are the
       block's supply pins.

Nothing is drawn above M7. Straps may take at most 25% of the M6 and of the M7
tracks inside the outline. A strap pair blocks its width plus spacing on each
side, where the spacing to a strap wider than 0.033 µm is 0.072 µm, and a
track counts as blocked where a minimum-width wire on it would break that
spacing. A 0.544 µm M7 strap centred on a track blocks 11 tracks, so a pair
every 5.76 µm (90 tracks) takes 24.4%, and 23.5% of the M7 tracks inside
the outline, where the straps stop short of the edges. The M6 straps take
19.6%.

Static IR drop may be at most 2.5% of each rail at the SS corner, that is
15.75 mV of 0.63 V on VDD and on VSS, at the activity of the testbench's
sustained workload. Each macro is taken as 2.5 mW (about 4 mA), an estimate
because the macro has no power data. The kit's model of the macro carries
placeholder power tables (about 1.3 pJ an edge on each clock pin, some 7 mW
a macro at 800 MHz), so sign-off reads a copy of it without them and adds the
2.5 mW itself. This budget is the block's share, counted from its M7 pins.

The chip grid can join the M7 straps only where they cross the outline,
because nothing is drawn above M7 and no chip wiring crosses the block. The
supply pins are therefore 3 µm M7 shapes at the two ends of each strap, and an
IR run takes only these as sources. A run that fed the whole straps would
hold every strap at the supply along its length and count no M7 drop.

Drop estimate
^^^^^^^^^^^^^

The vertical layers carry the current north and south to the fed edges. For
one net, the grid's conductance across a unit of width is

   G = Σ s / R□

over the vertical layers, with s the strap width over the strap pitch of that
net and R□ the sheet resistance. A strap of length L fed at both ends, under a
uniform current density j, drops j·L²/(8·G) at its middle. A load of I per
unit of width at a distance a from one end drops I·a·(L − a)/(L·G) at the
load. Sign-off takes the following sheet resistances.

.. list-table::
   :header-rows: 1

   * - Layer
     - M3
     - M4
     - M5
     - M6
     - M7
   * - R□ (Ω)
     - 0.654
     - 0.487
     - 0.463
     - 0.380
     - 0.401

The vias add 17.2 Ω a cut on V1 to V3, 11.8 Ω on V4 and V5 and 8.2 Ω on V6.
The power report of the sustained workload on the layout of run 05 gives the
current (at 0.63 V) by arm, cells and macros apart.

.. list-table::
   :header-rows: 1

   * - Arm
     - Area
     - Cells
     - Macros
     - Density
     - Strap length
   * - West (x < 124 µm)
     - 17,073 µm²
     - 13.3 mW, 0.78 µW/µm²
     - 20 mW (8 × 2.5)
     - 1.95 µW/µm² with the macros spread
     - 137.7 µm
   * - East (x > 124 µm)
     - 6,271 µm²
     - 6.4 mW, 1.02 µW/µm²
     - none
     - 1.02 µW/µm²
     - 75.6 µm

With M7 at 9.7% of the pitch for each net (0.242 S, 5.616 µm pitch in
run 05) and the first M5 straps of 0.12 µm (0.048 S), G is 0.290 S. The west arm, with the macros' power
spread over it, then drops 3.10 µA/µm² · (137.7 µm)² / (8 · 0.290 S) =
25.3 mV, 4.0%, against 4.3% measured (run 07). The levers go as far as
follows.

* M7 is at its track share and cannot add conductance, only move.
* M5 straps of 0.408 µm in place of the 0.12 µm ones give 0.163 S (7.6% of
  the pitch for each net) in place of 0.048 S, so G rises to 0.405 S and
  every drop falls by 28%. With M7 on the 5.76 µm pitch G is 0.399 S. M3 is left to the signals,
  which use it most.
* The cells alone (1.24 µA/µm²) drop 7.3 mV in the middle of the west arm
  with G = 0.405 S, 1.2%. The macros' 20 mW spread over the arm drop another
  11 mV there, so with the macros in the middle the limit stays out of reach
  (18 mV, 2.9%, by this estimate).
* A row of four macros (15.9 mA over about 62 µm of width) drops
  0.256 mA/µm · a·(L − a)/L / G at the row. At a = 21.5 µm from the north
  edge that is 11.4 mV, and the cells add 3.8 mV there, 15.2 mV in all,
  just within the limit. In the east arm, at a = 26.4 µm of 75.6 µm, the
  row drops 10.9 mV and the cells 2.6 mV.

The estimate is no upper bound. It takes each row's current as spread over
the row's width, while each macro draws its 4 mA under its own 8.36 µm, and
it leaves the M6 straps out, which spread the current to more M7 straps than
lie above a macro. The floorplan therefore keeps the macro rows near the fed
edges (see "Placement"), with the wide M5 straps, and the figure that counts
is sign-off's: 1.55% on both rails (run 09).

Compact outline
~~~~~~~~~~~~~~~

The level ``sangli_mma-compact`` (``make GRADE=compact``) is the 800 MHz
grade's netlist, clock, macros, pins and limits on a smaller L of the same
proportions, for a SIMD floorplan whose vector register file fits a smaller
notch. The outline's layout settings (outline width, CD row, placement
density, floorplan window, LEF reference) stand in ``flow/compact_outline.mk``,
which both compact-outline levels read (section "Fast compact level"), and the
level's own in ``flow/grade_compact.mk``; the shared scripts read them with the
released grades' values as defaults, so the 800 MHz and 937.5 MHz builds do
not change.

The outline is set so that the placed design (cells, taps and macros, as the
floorplan check counts them) fills 70% of the L. Release 1.3's 800 MHz
placement counts 10,736.5 µm² there (46.0% of its L). On the 0.432 µm grid of
the width this gives:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 800 MHz grade
     - Compact level
   * - Box W x H
     - 206.928 x 137.700 µm, 28,494 µm²
     - 167.184 x 111.240 µm, 18,597.5 µm²
   * - L
     - 23,343.2 µm²
     - 15,234.8 µm²
   * - Inner corner
     - (123.984, 75.600) µm
     - (100.224, 61.020) µm
   * - Notch (the vector register file's room)
     - 82.944 x 62.100 µm
     - 66.960 x 50.220 µm
   * - Utilization window of the floorplan check
     - 40 to 60%
     - 68.75 to 71.25% (70% within half a step of 2.5%)

Pins keep their edges, layers and order. On the edge that faces east, 0.45 H
less 1.08 µm at each corner is 48.06 µm, 1,001 M4 tracks for 267 pins (3.75 a
pin), so the operand write pins stand 3 tracks apart, at 0.144 µm (the 800 MHz
grade: 4 tracks, 0.192 µm). No strap runs on M4, so every track between the
pins is free, but only two free tracks lie between neighbours, not three. The
write strip between the AB row and that edge stays 14 µm wide. The result pins
stand 4 tracks apart (0.192 µm, 5.0 tracks a pin; the 800 MHz grade: 6
tracks). The op pins keep 0.384 µm and the south edge 1.92 µm.

The macro rows keep their edges, orientations and 2 µm halos. The AB row is
release 1.3's, 14 µm from the write edge (x 24.2 to 86.1 µm, y 71.3 to
104.9 µm). The east arm is 66.96 µm wide, and release 1.3's CD row (6 µm from
the inner corner, a 20 µm channel) needs 71.1 µm with the last halo and the
core margin, so the CD row is designed again. Each bank has its 210 signal
pins on one 33.6 µm side, on M4 at 0.144 µm, and each pin leaves on M4 to a
vertical track, so a pin side needs vertical tracks beside it:

* the first bank's pins face the inner corner, which is open to the west arm
  below the notch, so the row starts 2.16 µm east of the corner (the halo on
  the 0.432 µm grid);
* the channel between the middle banks takes their two facing pin sides
  (420 pins) at 14.1 µm, about 390 M3 and 290 M5 tracks;
* the last bank's pins face east into the 7.8 µm left to the core's edge.

The CD row then lies at x 102.4 to 158.3 µm, y 17.3 to 50.9 µm, 10.1 µm under
the result edge, where the chip grid feeds its M7 straps. The global
placement density is the cells' lower bound in the free core plus a fifth of
the rest (0.818, against 0.60 in the released grades). The grid keeps the
released pitches and widths. One ``VDD`` strap (x 99.712 to 100.256 µm)
straddles the inner corner's x; it ends inside the L, where the chip grid
cannot join it, so it gets no pin there and is fed from the south edge alone.
The level's routed layout drops 1.59% on VDD and 1.54% on VSS (run 28).

Fast compact level
~~~~~~~~~~~~~~~~~~

The level ``sangli_mma-937-compact`` (``make GRADE=937-compact``) is the
937.5 MHz grade's netlist (synthesis at 1.0666 ns, the same RTL and settings,
byte for byte), clock, constraints, uncertainties and port budgets on the
compact outline: the same box, notch, macro rows, halos, pins, grid and supply
pins, read from the same ``flow/compact_outline.mk``, so that its LEF abstract
is the compact level's and both speed grades drop into one chip floorplan. Its
own settings stand in ``flow/grade_937-compact.mk`` and
``signoff/sangli_mma-937-compact.grade.toml``:

* repair keeps 40 ps of setup in the flow's estimate (the large grade: 20 ps).
  With 20 ps the routed layout kept the ports class at +18.0 ps, below the
  large layout's, since repair stops once every path has its margin in the
  flow's estimate and routing takes about 10 ps more (run 30);
* the macros take the large grade's clock tap, three buffers up the tree
  through a BUFx12f (a BUFx10 for ``u_bank_cd_0``), which on this level's tree
  clocks the AB row ahead of its collectors, as in the large grade; two
  buffers up put the AB row after its collectors (run 30);
* no clock trim: the level's port groups keep the insertion that its tree
  gives, and its routed layout is its own insertion reference
  (``doc/port_insertion_937_compact.csv``).

Static IR drop. The requirements share the 2.5% limit between the levels of a
hierarchy, and both compact levels drop into one chip floorplan on one chip
grid, so they keep one split: at most 1.8% per rail in the block, each macro at
2.5 mW, and 0.7% in the chip's grid. A goal on ``ir_drop_pct`` (the worse
rail) holds the block's share in each compact level's sign-off configuration.
The level's routed layout drops 1.70% on VDD and 1.64% on VSS (run 31), the
compact 800 MHz level's 1.59% and 1.54% (run 28). With each macro at 2.93 mW,
an estimate of the macros at 937.5 MHz, the level drops 1.83% on VDD, 0.03
points over the block's share (run 32).

Timing budgets
--------------

Setup is closed at SS, 0.63 V, 100 C, with 38 ps of uncertainty and 5% OCV on
cells and nets. ``func`` at 1.25 ns is the binding mode, and leaves 1,212 ps
of the cycle after uncertainty. Hold is closed in both modes at SS and FF with
8 ps of uncertainty.

Ports
~~~~~

The port delays are those of :doc:`interface`, section "Timing at the ports".
The budgets below are before the register's own clock-to-output or setup.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 20 22

   * - Port
     - Delay in and out
     - Input to register
     - Register to output
     - Input to output
   * - op
     - 500 ps
     - 712 ps
     - 712 ps
     - 212 ps
   * - operand write
     - 560 ps
     - 652 ps
     - 652 ps
     - 92 ps
   * - result
     - 625 ps
     - 587 ps
     - 587 ps
     - none (−38 ps)
   * - ring (10 ns)
     - 5 ns
     - 4,962 ps
     - 4,962 ps
     - none (−38 ps)

For the write port, 1250 − 560 − 560 − 38 = 92 ps is less than the 116 to
170 ps that an input buffer, two select gates and an output buffer take at SS
behind the pin's driver. Every ready output, every result output and ``ring_out`` is
therefore driven straight from a register, and no input reaches an output
through logic.

Accumulator loop
~~~~~~~~~~~~~~~~

The loop has three registers in 3 × 1,212 = 3,636 ps. An ASAP7 DFFHQNx1 at SS
(RVT, 20 ps clock slew, 3 fF load) takes about 90 ps from clock to output and
at most 20 ps of setup, which leaves about 3,300 ps, or 3,150 ps after the 5%
derate, for the logic and wires of S1, S2 and the accumulator stage. That is
about 1,050 ps a stage. Logic may move across the S1 and S2 registers, but the
loop's total is fixed.

Register file paths
~~~~~~~~~~~~~~~~~~~

A read's data leaves the macro 218 ps after ``rclk``, 240 ps after the 10%
derate (218 × 1.1). That leaves 1,212 − 240 = 972 ps, before OCV and setup,
for the wire out of the macro row, the 4:1 bank mux and the collector's load
mux into the collector register. Nothing else may sit on this path, so bank
selects are registered a cycle early.

Macro inputs need 50 ps of setup and 50 ps of hold, 55 ps each after the
derate. Paths into the macros are register to macro only, with 1,212 − 55 =
1,157 ps before clock-to-output. Every macro input needs at least 63 ps of
delay from its launching register (55 ps of hold and 8 ps of uncertainty),
beyond the clock skew between them.

Speed grade 937.5 MHz
~~~~~~~~~~~~~~~~~~~~~

A second grade runs ``clk`` at 1.0666 ns in ``func`` for a chip that pairs
the shader core with an LPDDR5X-7500 memory controller (937.5 MHz, with the
fabric's 1:1 crossing). It is built from the same RTL, floorplan, pins and
constraints, with the period set by ``CLK_PERIOD_PS`` (``make GRADE=937``).
``shift`` and ``ring_clk`` stay at 10 ns, and the port delays keep their
figures in ps, so every port budget shrinks by the 183.4 ps that the cycle
loses.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget at SS
     - 800 MHz
     - 937.5 MHz
     - Note
   * - Cycle after uncertainty
     - 1,212 ps
     - 1,028.6 ps
     -
   * - Loop logic and wires a stage
     - about 1,030 ps
     - about 856 ps
     - SDFHx1 registers, 130 ps each
   * - Register-file read after clock-to-output
     - 972 ps
     - 789 ps
     - before the macros' clock offset
   * - Op input to register
     - 712 ps
     - 529 ps
     -
   * - Operand write input to register
     - 652 ps
     - 469 ps
     -
   * - Result register to output
     - 587 ps
     - 404 ps
     -

The loop budget counts the scan flip-flops (SDFHx1) that replace the
synthesized ones after the floorplan, about 130 ps of clock-to-output and
setup each at SS: (3 × 1,028.6 − 390) / 1.05 = 2,568 ps for the three stages.
An input that ends at a clock gate's enable has less than the table gives,
because the gate is clocked one gate delay (19 to 33 ps) ahead of the
flip-flops' mean arrival, from which the port delay counts, and its enable
needs 55 to 59 ps of setup. These paths are timed as a class of their own.

The macros are clocked 20 to 30 ps ahead of the collectors in this grade, so
that the read, which keeps the 4:1 bank mux in its cycle, gains that time.
Their input paths (register to macro only) then have about 974 ps, and their
50 ps of hold gains the same amount.

SLVT cells are spent where paths need them, the loop and its registers
first, because at SS and 100 C an SLVT cell leaks about 40 times as much as
an RVT one (INVx2: 77.6 nW against 1.9 nW). The cells' power scales with the
clock by 937.5/800, and the specification's 2.5 mW a macro is taken as given
in both grades. The drop with each macro at 2.93 mW (2.5 mW × 937.5/800) is
stated beside it as an estimate.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 32 46 22

   * - Storage
     - Make-up
     - Flip-flops
   * - A collector
     - 2 groups × 3 rows × 256 bits
     - 1,536
   * - B collector
     - 8 lanes × 2 columns × 256 bits
     - 4,096
   * - C collector
     - 3 slots × 8 lanes × 32 bits
     - 768
   * - Crossbar (X)
     - 8 lanes × (3 × 32 bits + 3)
     - 792
   * - Lanes, P to accumulator
     - 8 × about 350
     - 2,800
   * - Write-back buffer
     - 3 slots × 8 lanes × 32 bits
     - 768
   * - Write path
     - 4 beats × 265 bits, 2 staging registers
     - about 1,600
   * - Read-out
     - beat assembly and output register, 2 × about 265 bits
     - about 530
   * - Control, status and ring
     - queues, counters, handshakes
     - about 500
   * - Total
     -
     - about 13,000

The register file holds 65,536 bits in eight macros, 2,247 µm² in all. The
instance target is about 50,000 as placed with eight lanes, by the project's
own count. The locked cell limit of 100,000 is a ceiling at twice that
estimate, since synthesis settings alone move the count by half. At most 32%
of the cells may be SLVT.

Lane count
~~~~~~~~~~

``LANES`` is 8. The first synthesis at full size (run 01 in ``runs/``) gave
56,457 cells and 14,094 registers with eight lanes, and each lane with its
B column registers, crossbar register and clock gate is about 4,000 placed
instances. Six lanes would come nearer to 50,000 placed instances, but only a
lane count that divides 16 keeps two products per lane per cycle. Six lanes
take 384 cycles a tile, against the 264 that the specification's throughput
goal sets. Ten lanes take 264 cycles a tile but 269 between back-to-back
MMAs, with 25% more lane hardware at 1.55 products per lane per cycle, and
move the count away from 50,000.

RTL freeze
----------

The RTL is frozen as of commit f9c9c92, the RTL of the first full pass
(run 05 in ``runs/``), whose sign-off reports called for no RTL change: setup,
hold, structure, crossings, equivalence, gate-level simulation, coverage and
mutants all passed. A later RTL change needs a reason from a report, a review
or a failing test, recorded in ``runs/``.

The outline is frozen with it: a bounding box of 206.928 x 137.700 µm with
the notch from (123.984, 75.600) µm to the north-east corner, 82.944 x
62.100 µm, which leaves 23,343.2 µm² for the L at 50% utilization of the
synthesized cells, counted at their scan flip-flops' size, and the macros
(run 04).

The RTL has not changed since. The IR-drop work that followed (runs 07 to 11)
changed the grid, the macro placement and synthesis, which now turns register
enables of 8 bits or more into clock gates, and kept the outline: the flow
takes the frozen width (``OUTLINE_WIDTH``) in place of one computed from the
netlist, which has 25% fewer cells with the gates.

The 937.5 MHz grade needed no RTL change either. Release 1.1's layout timed at
1.0666 ns failed in the accumulator loop, the P stage, the ports, the macro
inputs and control (run 19), and synthesis at the new period with the flow's
sizing and threshold choice closed every one of these classes (run 20), so
the loop keeps its three registers and its arithmetic as they are.

Release 1.3 changed the RTL once, for power, on the power report of release
1.2 at the workload (``make power-report``, run 23): the write path's two
staging registers (``ab_data``, ``cd_data`` with their word counts, 516
flip-flops) shifted in every cycle, and the write-back's write register
(context, address, data and mask, 137 flip-flops) loaded in every cycle, so
that none of them had an enable to gate, while their value is read only while
a beat or a write is on (``ab_valid``, ``cd_valid`` and ``wb_wr_valid`` are
high in about one cycle in three of the workload). They now move only then,
and synthesis gates their clocks; outside a beat or a write their value is not
read, so the block's ports behave as before. Clock gates and the tree could not
reach these registers, which had no enable. The plan's likeliest candidate, the
write queue entry that loads in every ready cycle, did not change: ``wr_valid``
is high in 55% of the workload's cycles, so an enable from it would save little
and would put a port term on a gate enable. The accumulator loop, its
arithmetic and the sign-off bench are unchanged.

Release 1.7 changed the RTL a second time, on failing tests of the unit
benches (run 34). The status unit did not answer an update while the core was
in reset, so the ring ignored every later update until the reset ended, and the
tile sequencer fixed a waiting MMA's lane enables when it was issued. Both now
behave as sections "Update handshake" and "Effective lane mask" describe. The
datapath, the tile schedule and the sign-off bench are unchanged.

Measured figures
----------------

Figures that come from the built design (cell, flip-flop and SLVT counts,
slack, IR drop, strap share and the sustained tile interval, reported by the
testbench as ``tile_cycles``) are not kept in this document. They are reported
in the README's table of targets and results, and run by run in ``runs/``.
The review of this plan and its fixes are kept in :doc:`design_review`.
