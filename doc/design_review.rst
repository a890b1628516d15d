Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan against the requirements added three cases (S1 to S3). The
table keeps every finding with its fix and the test or run that covers it. A
finding is marked covered only once that test or run has passed on the design
as committed. Bench runs are named by their ``+test=`` argument of the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``wr_ready`` decoded from ``wr_addr`` in the same cycle leaves a path
       from input to output of 1250 - 560 - 560 - 38 = 92 ps, which no cell
       chain meets at SS.
     - high
     - A beat queue behind a registered ``wr_ready`` (queue not full), ordering
       by acceptance, the interlock at the queue head. ``op_ready`` and every
       result output also come from registers.
     - Bench run ``ordering`` (a beat to a busy context, then beats and an op
       on other contexts). Slack of the port paths in ``func`` at SS after
       placement (run 04): ``op_ready`` +339 ps, ``wr_ready`` +444 ps, result
       outputs +444 ps. Routed (run 05): +322 ps, +382 ps and +349 ps. In
       run 12 the worst output setup slack at SS is +305 ps.
     - covered
   * - R2
     - A ring update mid-tile renumbers lanes while collectors hold the old
       columns; a gate that follows the live enable stops a lane mid-tile; a
       zero mask gates every lane and hangs; reset closes the gates before the
       flip-flops see an edge.
     - high
     - The effective mask (enabled lanes, all lanes if zero) is latched when an
       MMA's prefetch begins and kept until its write-back ends. Lane gates
       are enabled by the synchronized reset or by the lane's activity. The
       enable field is ``LANES`` bits.
     - Bench run ``lanes`` (mid-tile, at a tile boundary, one lane, zero),
       every element checked against the model.
     - covered
   * - R3
     - Status captured through the ring and cleared about 4 ns later loses an
       event set in between.
     - high
     - Capture and clear in the same core cycle, then return the held copy to
       the ring.
     - Bench run ``status_window`` (an event in each cycle of a window around
       an update with clear, each reported exactly once).
     - covered
   * - R4
     - A toggle that a reset of one domain returns to 0 is read by the other
       domain as an update or a clear.
     - high
     - The update is a four-phase level handshake and the detectors load their
       history from the synchronizer after their own reset. The core ignores
       the ring while the ring's reset is seen and three cycles after.
     - Bench runs ``core_reset`` and ``ring_reset``, each after odd and even
       numbers of earlier updates and clears.
     - covered
   * - R5
     - After a core reset the lane enables are sampled unsynchronized, and an
       MMA taken at once keeps a mixed mask.
     - high
     - The core requests the enables after its reset and MMAs wait for the
       capture. The enables are held data qualified by a synchronizer.
     - Bench run ``core_reset`` (an MMA in the first cycle after the reset,
       mask other than all lanes). The crossings check in ``func`` on the
       final netlist (runs 05 and 12), with the schemes listed in the
       sign-off configuration.
     - covered
   * - R6
     - A READ that waits for its MMA at the head of one in-order queue blocks
       the next MMA, giving 285 to 320 cycles a tile.
     - medium
     - Separate in-order issue of MMAs and READs. The engine holds a next MMA
       whose collectors fill during the current one's last groups.
     - Bench run ``workload`` in the order MMA(t), READ(t), MMA(t+1),
       READ(t+1), ``FIGURE tile_cycles`` at most 264 (264 measured).
     - covered
   * - R7
     - A ring shift in the two or three edges after ``ring_rst_n`` rises is
       dropped and the ring lands off by one.
     - medium
     - Interface rule: no shift or update from the fall of ``ring_rst_n`` until
       the fourth edge after its rise.
     - Bench run ``ring_reset`` (a shift and an update on the first allowed
       edge).
     - covered
   * - R8
     - A synchronous reset on every flip-flop adds a gate to each of about
       10,800 D pins and a net of that fanout.
     - medium
     - Only control and valid state takes the reset.
     - Cell and flip-flop counts at the first synthesis (run 01: about 1,060
       of 14,120 flip-flops take the reset). The four-state simulation after
       reset, on the RTL and on the final netlists of runs 05 and 12, with no
       control output unknown.
     - covered
   * - R9
     - The column schedule keeps every lane busy only where ``LANES`` divides
       16: 1.55 products per lane-cycle at 10 lanes and 1.78 at 6.
     - medium
     - A lane count other than 8 only with a schedule costed first.
     - Cell count at the first synthesis and the lane count chosen (run 01),
       the ``workload`` figure.
     - covered
   * - R10
     - The ring segment was given as 16 bits while its fields add to 14, so a
       chain of segments lands two bits off per segment.
     - medium
     - ``LANES`` + 6 bits with a bit table in the interface.
     - Bench run ``ring_frame`` (a frame two segments long).
     - covered
   * - R11
     - The locked ``cells`` of 100,000 read as the planned size gives a
       synthesis bar of 150,000.
     - high as reported
     - None. The locked figure is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The size target of
       about 50,000 placed instances is held by the project's own count.
     - Cell count at the first synthesis and after placement (runs 01 and
       04).
     - covered
   * - S1
     - The core's mask request was a toggle. After a core reset of four
       ``clk`` cycles the toggle returns to 0 and is flipped back to 1 about
       6 ns later, and the ring, sampling every 10 ns, sees no edge, so every
       later MMA waits forever. A request sent while the ring is still in
       reset, or a ring reset between request and answer, is lost the same way.
     - high
     - The request is a level, set by the core reset and cleared only by the
       capture of the enables. While the ring sees it, the ring answers on a
       toggle of its own every 8 ``ring_clk`` cycles, longer than the round
       trip.
     - Bench run ``core_reset`` (a reset of four ``clk`` cycles after an
       earlier capture, then MMAs, and several resets in a row).
     - covered
   * - S2
     - A core reset alone while the master shifts makes the ring answer the
       mask request as an update: the core copies status and acknowledges, and
       the ring loads five status bits into data in transit. An acknowledge
       toggle that the core reset returns to 0 does the same.
     - high
     - The mask answer carries enables only, with no status copy, clear or
       acknowledge. Status is loaded only for an outstanding ``ring_update``,
       and a shift before the acknowledge cancels the load. The acknowledge is
       a level that only the ring reset clears, so a core reset leaves it.
     - Bench run ``ring_frame`` (a core reset alone while a frame waits half
       shifted in the segment, frame checked). The run fails on a design that
       loads status when it answers the core's request.
     - covered
   * - S3
     - With the whole M7 straps as supply pins, an IR run holds each strap at
       the supply along its length and counts no M7 drop, although the chip
       grid can join the straps only where they cross the outline. Current for
       the macros at the inner corner travels 55 to 65 um along M7.
     - high
     - The supply pins are short M7 shapes at the outline edges where the chip
       grid joins, and only these are the IR sources. The straps are sized for
       that within the 25% track share.
     - The sign-off ``ir`` check on the routed design, fed at the pin shapes
       alone: 9.3% and 9.4% in run 05 with the kit's placeholder macro power,
       4.3% and 4.4% at 2.5 mW a macro (run 07), 1.38% and 1.41% with the wide
       M5 straps, the macro rows at the fed edges and the clock gates (runs 11
       and 12).
     - covered

Floorplan change
----------------

The move of the macro rows to the fed edges (the specification, section
"Placement") was read by a reviewer who had no part in it, with only the
requirements and the plan, who worked the cases below through it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - A track within 0.36 µm of a 0.544 µm M7 strap's centre cannot take a
       minimum wire (half the strap, the wide-metal spacing of 0.072 µm and
       half the wire). A pair of straps every 5.616 µm, off the track grid,
       blocks 22 to 24 of 87.75 tracks, more than 25% where the straps run.
     - medium
     - M7 straps every 5.76 µm (90 tracks), each centred on a track, block
       22 tracks a pair, 24.4%. The share counts the tracks that a
       minimum-width wire cannot use.
     - Floorplan check in CI: 23.5% of the M7 tracks inside the outline
       (runs 11 and 12).
     - covered
   * - F2
     - The CD row's drop rests on the feed at the notch edge, where the
       east arm's straps end beside the vector register file. Fed from the
       south edge alone, the row would drop about 41 mV (6.5%) by the
       specification's estimate.
     - medium
     - The integration notes require the chip grid to join the M7 strap ends
       on the notch's north-facing edge, as on the other edges.
     - The integration notes, section "Supply". Not covered by a run without
       those joins.
     - listed
   * - F3
     - The requirements share the IR limit between levels, while the
       specification gives the block the whole 2.5% counted from its pins.
     - low
     - The block's drop is stated beside the limit, so that the chip can
       budget the rest.
     - Sign-off ``ir`` check: 1.38% and 1.41% (run 12), about 1.1% left for
       the chip grid.
     - listed
   * - F4
     - The plan dropped its lane regions, so the estimate's cell power by arm
       rests on the earlier placement.
     - low
     - The lanes are placed without regions, as since run 02, and the
       estimate is called an estimate. The sign-off figure is the measure.
     - Sign-off ``ir`` check (run 12).
     - covered
   * - F5
     - Text: the row size with halos (65.4 µm x 37.6 µm), a leftover
       "cluster" in the register file paths, the sum for G with the new M5
       straps, the estimate called a bound, and pin edge lengths of the
       first outline.
     - low
     - Corrected in the specification.
     - Reading of the specification.
     - covered

Cases that the reviewer worked and that did not fail: the estimate's
arithmetic, the rows' geometry and halos, the pin sides from R0 and MY, pin
escape in the 20 µm channels, on the CD row's east side and beside the write
edge, the wires across the CD row's span, the AB read path (about 430 ps of
1,212 ps), the collector to the farthest lane, the write-back and write paths
to the CD row, the port paths, the M6 share (21.5%), hold at the macros and
the spread of clock sinks. The reviewer did not read layouts, logs or
sign-off reports, the notch's own power plan, skew figures, FF hold or the
scan stitching.

Speed grade 937.5 MHz
---------------------

The architecture plan's section "Speed grade 937.5 MHz" was read against
its budgets before the grade was built. Its arithmetic was found right, and four
findings concern what the figures left out. Each is answered by the runs
named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - Synthesis turns register enables of 8 bits or more into clock gates.
       An input that ends at a gate's enable has 60 to 85 ps less than its
       port budget, because the gate is clocked ahead of the flip-flops'
       mean arrival and needs 55 to 59 ps of setup (``rd_ready`` about
       320 ps, not 404).
     - high
     - Gate enables are a timing class of their own, at the ports and
       inside the block. A port term that does not close is registered
       ahead of the gates.
     - Runs 19 and 20 (``make timing-classes``): no input reaches any of the
       1,162 gate enables, since every enable comes from a register, and
       the gate enables keep +146.6 ps (release 1.1 at the new period) and
       +217.1 ps (the grade). Sign-off's port slack items of run 21.
     - covered
   * - G2
     - The macros are clocked 20 to 30 ps after the registers that they
       feed, so the read has about 764 ps, not 789, and the bank mux has to
       stay in the read's cycle.
     - high
     - The grade clocks the macros ahead of the collectors. Their input
       paths (register to macro) have the time to spare and gain hold
       margin.
     - Run 19: release 1.1's macros were 89 to 118 ps late. Run 20: the
       grade's macros are 21 to 37 ps ahead after routing; the read paths
       keep +275.9 ps and the macro inputs +179.1 ps. Sign-off, run 21.
     - covered
   * - G3
     - After the scan swap the loop registers are SDFHx1, about 130 ps of
       clock-to-output and setup at SS, so the loop has about 856 ps a
       stage, not 875.
     - medium
     - Budget with scan flip-flops (the specification, section "Speed grade
       937.5 MHz"). The loop has first claim on SLVT, and work that depends
       only on the products may move ahead of the loop.
     - Run 19: the loop's worst path read -157.8 ps at the new period.
       Run 20: +36.8 ps after synthesis and layout at the new period, with
       435 of the 1,848 loop registers in LVT or SLVT and no RTL change.
       Sign-off's lane paths, run 21.
     - covered
   * - G4
     - Power and IR were scaled by the clock alone, without the SLVT
       cells' leakage, and the 2.93 mW case of the macros had no source.
     - medium
     - SLVT only where paths need it. The 2.93 mW case is taken from
       sign-off's IR check on a study configuration, as an estimate.
     - Run 21: the grade's sign-off power and IR at 2.5 mW a macro, and the
       study at 2.93 mW a macro; SLVT 5.5% of the cells.
     - covered

Power recovery (release 1.3)
----------------------------

The architecture plan's section "Power recovery (release 1.3)" was read
against its budgets, the clock structure and the hand-off before the work.
Five findings concern what merged gates cost and how the target is held. Each
is answered by the runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - A merged gate on ICGx1 misses sign-off's 60 ps clock-pin slew: ICGx1
       reaches 60 ps at TT at about ten flip-flops, and the flow repairs clock
       nets only to the Liberty's 320 ps.
     - high
     - Gates of more than eight bits are ICGx2 with the tree that layout
       builds behind them; the tree builder and the clock-net repair get a
       slew target of 60 ps on clock paths at SS.
     - Run 24: the leaves aim at 46.2 ps at SS in both grades (trials D and
       E). Sign-off's clock slew items at TT: 35.8 ps (800 MHz) and 33.2 ps (937.5 MHz) of 60 at TT in run 25, 36.0 ps on the 800 MHz trial D; no clock net over the 320 ps limit.
     - covered
   * - P2
     - Deeper trees behind the gates either unbalance the port registers or
       add padding ahead of the gates that toggles in every cycle.
     - high
     - At most 64 bits behind a register gate, so no gate has a deeper tree
       than a lane gate's; padding buffers and their power are reported with
       each layout.
     - Run 24: register gates have 0 to 3 levels behind them, lane gates 2
       or 3; padding 15 buffers, 0.026 mW (800 MHz) and 25, 0.051 mW
       (937.5 MHz). A skew bound that forced balance padded the tree (trial B)
       and was dropped. Sign-off's port skew items: 32.2 ps of 62.5 and 40.6 ps of 53.3 at SS (run 25).
     - covered
   * - P3
     - The 10% aim exceeds the plan's own figures, and as a sign-off goal a
       miss would undo the 800 MHz grade's SIGNOFF PASS.
     - medium
     - The aim is tracked from sign-off's ``power_mw`` in ``runs/``; a goal
       holds a figure that a layout has shown, rounded up to 0.1 mW; the RTL
       change (lever 3) for the rest.
     - Runs 23 and 24: 13.2 to 11.5 mW in the cells at 800 MHz (trial D),
       15.3 to 13.3 mW at 937.5 MHz (trial E); goals of 31.6 and 33.3 mW.
       Run 25: 31.411 mW in all at 800 MHz, cells 11.41 mW, 13.5% below release 1.2; 33.275 mW at 937.5 MHz; goals 31.5 and 33.3 mW.
     - covered
   * - P4
     - Choosing gates by a design-wide power weight also prices leakage and
       moves SLVT off the 937.5 MHz grade's loop.
     - medium
     - No power weight: gates by register group and bit limits (64 bits,
       the sequencer's slot registers kept on multiplexers) from the power
       report.
     - Run 24: synthesis of the grade at 1.0666 ns met its estimate (+2.1 ps),
       SLVT 5.6% of the cells; after layout the loop +41.5 ps, the P stage
       +32.2 ps, no input at any of the 189 gate enables (trial E, flow
       timing). Run 25: loop +41.5 ps, P stage +32.2 ps, gate enables +209.8 ps in the grade; SLVT 3.8% of the final netlist.
     - covered
   * - P5
     - The release changes the clock insertion that the chip balances its 24
       blocks to.
     - medium
     - Each port group's mean insertion stays within 10 ps of release 1.2's
       at SS and FF in each grade, held by the port skew check against the
       committed figures; the tree keeps the builder's own balance, repair
       changes no clock cell, and the 937.5 MHz grade trims the read-out's
       gates.
     - Run 24: trials D and E within 6.2 ps at every group and corner; the
       check fails on a figure moved by 40 ps (own-check tests). Run 25: within 7.2 ps at 800 MHz and 5.6 ps at 937.5 MHz, SS and FF; the ring group, outside the window, moved by +19.2 ps (800 MHz) and -16.0 ps (937.5 MHz) at SS, stated in the integration notes.
     - covered

Compact outline (release 1.4)
-----------------------------

The architecture plan's section "Compact outline (release 1.4)" was read
against the floorplan, the shared scripts and the released builds before the
work. Five findings concern what the smaller outline breaks and how the
released grades are kept. Each is answered by the runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Release 1.3's CD row (6 µm from the inner corner, a 20 µm channel)
       needs 71.1 µm of east arm with the last halo and the core margin; at
       70% the east arm is about 67 µm, and the last bank would lie outside
       the die.
     - high
     - The level's CD row is designed again from the macros' pin sides: 2.16
       µm from the corner (the first bank's pins face the open inner corner),
       a 14 µm channel for the two facing pin sides, 7.8 µm east of the last
       bank; still under the result edge. The macro script stops if the CD row
       ends past the core's east edge.
     - Run 27: trial A places the row 5.84 µm inside the core's east edge;
       its first global route's tightest gcells lie at the first bank's pin
       side (117%), with no overflow left after repair; a 16 µm channel
       (trial B) left overflow at the last bank and less setup slack. Run
       28: sign-off's placement and macro items pass, no overflow after
       repair, no routing violation.
     - covered
   * - C2
     - Shared RTL, scripts and settings let the released 800 MHz and
       937.5 MHz builds change.
     - high
     - No RTL change. The level's settings stand in its own files
       (``flow/grade_compact.mk``, ``signoff/sangli_mma-compact.grade.toml``);
       the macro script and the floorplan check read them with release 1.3's
       values as defaults, and synthesis reads the 800 MHz grade's settings
       for the level. Both released grades are rebuilt and their final DEF
       and netlist compared with release 1.3's build of 5c8ebd8.
     - Runs 27 and 28: clean checkouts of 4f8aea5 and of 846f553 (the last
       change to a shared script) built both grades with release 1.3's final
       DEF and netlist byte for byte and its GDS but for header dates
       (``make build-compare``, whose tests fail on a changed DEF, netlist or
       GDS body, a missing file and a broken GDS).
     - covered
   * - C3
     - The operand write pins land at 3 tracks a pin (0.144 µm), below the
       specification's "more than three free tracks a pin".
     - medium
     - The specification states the level's pitch (section "Compact
       outline"); pin access on the write strip and the global route's
       overflow there are acceptance items of the first trial.
     - Run 27: no global-route marker in the write strip in either trial,
       and detailed routing ended with no violation; run 28: sign-off's
       routing and LVS pass on the level. The specification states 0.144 µm
       (two free tracks between neighbours), below the released grades'
       figure, as the plan accepts for this level.
     - covered
   * - C4
     - The floorplan check's 40 to 60% window fails the level at 70%, and
       widening it would loosen it for the released grades.
     - medium
     - The check takes its window from the level's settings
       (``FLOORPLAN_UTILIZATION``): 68.75 to 71.25% for the level, 40 to 60%
       by default. The check's tests scale the outline so that utilization
       lies one point outside the window on either side; CI places the level
       and runs its floorplan check and early sign-off.
     - Run 28: the level at 70.3% in its window; the floorplan check's tests
       (11 cases) pass on the level's and on the 800 MHz grade's placement,
       the two window cases among them. Run 29: CI passed 12 of 12 steps on
       a clean clone, the level's placement, floorplan check and early
       sign-off among them.
     - covered
   * - C5
     - A die-area goal at the planned box holds a figure that no layout has
       shown.
     - medium
     - Only the locked 28,494 µm² holds until a routed layout of the level
       passes sign-off; the level's goals on ``die_area_um2`` and
       ``power_mw`` are then written at that layout's figures.
     - Run 28: the record run held only the locked outline goal; the
       release commit then wrote ``die_area_um2`` at most 18,597.6 µm² and
       ``power_mw`` at most 31.4 mW from that layout; run 29: the release
       run's goals item passed 4 of 4 (18,597.5 µm², 31.375 mW).
     - covered

Fast compact level (release 1.5)
--------------------------------

The architecture plan's section "Fast compact level (release 1.5)" was read
against the locked limits, the requirements' targets and the records of
releases 1.3 and 1.4 before the work. Five findings concern the timing plan,
the IR split, the power target, the build stamps and the drc coverage rule.
Each is answered by the runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The setup plan credits the smaller outline with a gain that came from
       repair's SLVT choice (the compact 800 MHz level: +61.1 ps at 2.3%
       SLVT, +124.9 ps at 3.6%; the shorter wires gave about 9 ps), and puts
       its first lever on the macro clock tap, whose class has the most
       slack.
     - medium
     - Plan at the large 937.5 MHz layout's class margins plus about 10 ps
       (P stage +32.2, ports +35.2, loop +41.5 ps), work those classes first
       by repair, sizing and SLVT within its share, set the macro tap by what
       the macro paths need, keeping release 1.3's AB lead unless a read path
       fails, and record each tap's effect on the port groups' insertion.
     - Run 30: T1 (the large grade's settings) routed with the ports class
       at +18.0 ps; T2 (repair keeps 40 ps) at +47.8 ps, loop and P stage
       over +100 ps, AB row 43 to 63 ps ahead of its collectors; T3 (tap
       two buffers up) lost the AB lead; each trial's insertion by port
       group at SS and FF recorded. Run 31: the record layout's classes and
       sign-off setup.
     - covered
   * - F2
     - The block's IR drop at 937.5 MHz takes part of the chip grid's share
       that the compact level's notes left (about 0.9%): with about 1.75%
       in this block, a chip grid built to 0.9% totals about 2.65%.
     - high
     - One split for the compact outline, kept by both compact levels: at
       most 1.8% per rail in the block, each macro at 2.5 mW, and 0.7% in
       the chip's grid; held in each compact level's sign-off configuration
       and stated in the integration notes; the 2.93 mW study stated
       against it.
     - Run 30: sign-off refuses a tighter ``ir_drop_pct`` limit where the
       locked file sets it, so a goal on ``ir_drop_pct`` at most 1.8 holds
       the split in both compact levels' configurations; the released
       compact level's build passed the ir check and that goal (1.59%).
       Run 31: the level drops 1.70% / 1.64%, and its goal item
       ``ir_drop_pct: 1.6963 (at most 1.8)`` passed. Run 32: the 2.93 mW
       study on the level's layout, 1.83% / 1.77%, VDD 0.03 points over the
       block's share; the integration notes state both.
     - covered
   * - F3
     - A 33.3 mW power goal that no layout of the level had shown, with
       about 0.06 mW of room, can fail sign-off on a layout that meets every
       mission target.
     - medium
     - 33.3 mW is an aim, tracked in runs/; the level's ``power_mw`` goal is
       written from its routed layout, rounded up to 0.1 mW, and a figure
       above 33.3 mW goes to the chip as a stated difference.
     - Run 30: T1 33.295, T2 33.515, T3 33.464 mW; the goal written at
       33.6 mW from T2, which run 31 rebuilt byte for byte. Run 31 and
       run 32: the goals item passed with ``power_mw: 33.515 (at most 33.6)``; the 0.2 mW above the aim is
       stated in the integration notes.
     - covered
   * - F4
     - A file of the compact outline's settings shared by two levels is an
       input of no build stamp, so a change there redoes neither level's
       placement.
     - medium
     - The shared file (``flow/compact_outline.mk``) holds only the outline
       width, CD row, placement density, floorplan window and LEF reference
       and adds itself to the list of stamped settings files that the
       placement stamp hashes; each level keeps its own insertion reference.
     - Run 30: after the move the compact level rebuilt equal to 846f553's
       final DEF and netlist; the placement stamp of both compact levels
       changed with the CD channel in the shared file and came back with it.
       Run 31: clean clones of b7b7f81 rebuilt the three released levels
       equal to the builds of 5c8ebd8 and 846f553 (``make build-compare``).
     - covered
   * - F5
     - Drc coverage counted over every window of the die can never be met:
       30 of the 204 windows lie wholly in the notch, and the check draws
       only windows that hold layout.
     - medium
     - Count coverage over the windows that hold layout (174), list the
       notch windows as empty, and run drc with seeds until each of those
       windows is checked, at most 40 draws, listing any window left.
     - Run 32: the default draw and seeds 1 to 39 on the level's build, 40
       draws, each passed; 160 of the 174 windows checked, the 30 notch
       windows listed as empty, and 14 windows left unchecked listed with
       what they hold (12 over the macros and their halos, 2 on the strip
       of the L west of the notch).
     - open: 14 windows listed


DRC coverage of the released levels (release 1.6)
-------------------------------------------------

The architecture plan's section "DRC coverage of the released levels (release
1.6)" was read against the records of releases 1.1 to 1.5, the window scripts
and sign-off's description of its drc draws before the work. Five findings
concern the draws' records across sessions and machines, how a draw is
counted, how a marker is handled, the proof of the builds drawn and the IR
study. Each is answered by the runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The draws of a large level run over several sessions and can outlive
       a machine (a large draw took 51 to 54 min at one job beside a release
       run in release 1.1), while the window script read only the draw
       folders on one machine's disk: after a replacement the earlier
       draws' windows show as unchecked, and a count merged by hand comes
       from memory.
     - high
     - Each finished draw gets a committed record, written by
       ``scripts/drc_windows.py record`` (level, seed, GDS hash, die,
       verdict, clip count, time, jobs, windows); coverage is counted by
       ``scripts/drc_windows.py coverage`` from committed records alone;
       the first batch's times plan the sessions.
     - Run 33: records in ``runs/drc/LEVEL/`` committed as batches
       finished; the first batch took 1,087 to 1,104 s a large draw and
       711 s a compact draw at 4 jobs, three draws side by side.
     - covered
   * - D2
     - The draw script passed every draw folder to the window script, which
       counted every clip without reading the verdict or the clip count, so
       a failed or cut-off draw added windows; and a check that times out or
       crashes fails with no rule item, which the plan took for a layout
       finding.
     - high
     - A draw gets a record only if its drc check passed with every item
       and its report says the deck ran on the die's full count of windows
       (59 or 41) with that many clips in its folder; a draw that ends
       without a rule item is run again on the same seed and its record
       says so.
     - The window script's tests: a failed draw, a short draw (four clips
       of five), a draw without a report and one whose report gives another
       count get no record; coverage refuses a record edited to a failed or
       short draw. Run 33: 67 draws passed with their full count and got records; none ended without a rule item, so no seed was drawn again.
     - covered
   * - D3
     - A marker traced to a script that every level reads changes all four
       layouts and voids release 1.5's draws; a fixed level held to goals
       with 0.025 mW of room can be blocked while a known violation stays.
     - medium
     - On a marker every level that reads the script at its cause stops
       drawing; one fix lands; the changed levels are built again, signed
       off with ``--record``, released with every locked limit held and
       their own goals written again from the fixed layout, and drawn
       again; unchanged levels are shown byte for byte.
     - Run 33: no draw failed with a rule item (67 draws, each with drc_violations 0), so no marker was read and no layout changed. The large levels' draws reached 18 and 15 (run 34, every draw passed) and stopped there, since release 1.7 replaced every layout; release 1.7's levels have sign-off's default draw only.
     - open: release 1.7's layouts not drawn beyond the default draw
   * - D4
     - After a machine replacement no release build folder exists, and
       ``make build-compare`` between two fresh rebuilds on one machine
       passes even if the tools changed and both differ from the signed-off
       layout.
     - medium
     - Each rebuild is held to the hashes that run 31 recorded for the
       release builds (``runs/release-builds.csv``, read by
       ``scripts/build_compare.py --recorded``, ``make build-recorded``);
       each draw record carries the GDS hash it read, and coverage holds it
       to the recorded one.
     - Run 33: the three builds made again from a clean clone of 8832da5
       equal the recorded final DEF, netlist and GDS hashes; every record
       names that GDS hash.
     - covered
   * - D5
     - The study configuration sets the 937.5 MHz clock, so on the 800 MHz
       levels it measures a clock they never run at; and the large outline
       has no split, so its two levels would state two remainders for one
       chip grid.
     - medium
     - The study runs on ``sangli_mma-937`` alone; the large outline gets
       one split, 1.6% per rail in the block (each macro at 2.5 mW) and
       0.9% in the chip's grid, held by a goal on ``ir_drop_pct`` in both
       large levels' configurations and shown with ``--only ir,goals`` on
       each release build.
     - Run 33: the goal on ``ir_drop_pct`` at most 1.6 in both large levels' configurations passed with ``--only ir,goals`` on both release builds (1.3983 and 1.5168); the study on ``sangli_mma-937``'s release build gave 1.58% / 1.59% at 36.715 mW, within the 1.6% share; not run on the 800 MHz levels.
     - covered

The plan gave the large notch corner unsnapped; the layout's corner is
(123.984, 75.600) um, with the same window counts, and the scripts use it.

