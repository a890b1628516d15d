23: power of release 1.2 at the workload, by class, unit, gate and tree level
=============================================================================

The starting point of release 1.3. ``scripts/power_report.py`` (``make
power-report``, as of the commit of this record) read the two sign-off runs of
run 21 (clean clones of 468b472): sign-off's per-instance power table and the
workload's per-pin activity (``power/instances.tsv`` and
``activity/activity.tcl`` in each run's folder), the final netlist, sign-off's SS
extraction and the kit's SS Liberty for pin capacitances. Every milliwatt below
is a sum of sign-off's own per-instance figures; enable duty is the share of
time that a gate's ``ENA`` pin is high in the workload's activity. Sign-off's
``power_mw`` adds the macros' 2.5 mW each on top (20.0 mW).

Cells' power by class
---------------------

::

   800 MHz: cells total 13.199 mW, of which leakage 0.293 mW        937.5 MHz: 15.302 mW, leakage 0.417 mW
   class                                     count      mW           count      mW
   combinational and data buffers            30633   4.195           30526   4.978
   flip-flops: behind lane gates              3608   3.250            3608   3.804
   clock tree from the clk port                191   1.729             308   2.177
   flip-flops: ungated                        1313   1.111            1313   1.299
   clock tree behind gates                    1320   1.057            1259   1.098
   flip-flops: behind register gates          9173   1.039            9173   1.189
   clock gates: register gates                1154   0.323            1154   0.372
   hold buffers                               4908   0.313            3506   0.160
   clock tree: macro clock buffers               8   0.142               8   0.182
   macros (cells' table, no power data)          8   0.030               8   0.033
   clock gates: lane gates                       8   0.008               8   0.009

The clock network (tree, gates, macro clock buffers) takes 3.26 mW at 800 MHz,
as sign-off's ``clock_power_mw`` gives it. The largest single part is the
ungated tree's fifth level: 71 buffers, mostly BUFx12f and BUFx16f, 1.144 mW,
driving 2.44 pF of pins, of which 2.39 pF are the clock pins of the 1,154
register gates (2.06 fF each). Each gate drove eight flip-flops through a BUFx3
that the tree builder put behind it.

Clock tree by level, 800 MHz (level 1 is driven by the port; behind a gate, by
the gate)::

   branch  level  cells kinds                                  wire fF   pin fF switch mW  total mW
   clk         4     16 BUFx16f 5, BUFx12f 4, BUFx6f 3            93.1    154.0     0.078     0.135
   clk         5     71 BUFx12f 43, BUFx16f 21, BUFx12 3         350.9   2444.8     0.888     1.144
   clk         6    103 BUFx5 87, BUFx8 15, AO22x2 1             196.5    974.1     0.370     0.526
   gated       1   1162 BUFx3 1090, BUFx2 39, BUFx4f 8          1429.8   4233.8     0.122     0.191
   gated       2    107 BUFx10 61, BUFx12 14, BUFx12f 9          395.5   1086.7     0.352     0.554
   gated       3     51 BUFx10 22, BUFx12 14, BUFx12f 5          221.6    606.8     0.199     0.312
   gate outs   -   1162 nets that the gates drive                 85.1    701.7

(Levels 1 to 3, 7 and 8 of the ungated tree hold 9 cells and 0.07 mW; gated
levels 2 and 3 are the trees behind the eight lane gates.)

Gates, bits and enable duty
---------------------------

800 MHz; each gate's power, that of the tree behind it and that of its
flip-flops::

   unit            gates enables  bits bits/gate duty mean  gates mW  trees mW  flops mW
   u_b_collector     512      64  4096       8.0     0.003     0.121     0.005     0.389
   lane gates          8       8  3608     451.0     0.755     0.008     0.942     3.250
   u_a_collector     192      25  1536       8.0     0.015     0.049     0.008     0.168
   u_write_path      132      11  1056       8.0     0.151     0.052     0.055     0.165
   u_writeback       117       5   933       8.0     0.030     0.033     0.009     0.114
   u_c_collector      96      24   768       8.0     0.029     0.027     0.007     0.082
   u_readout          68       7   535       7.9     0.085     0.025     0.014     0.073
   u_sequencer        32       9   221       6.9     0.208     0.013     0.016     0.045
   u_op_queue          4       2    20       5.0     0.177     0.002     0.001     0.003
   u_status            1       1     8       8.0     0.001     0.000     0.000     0.000

"Enables" counts the nets ahead of the buffers that layout put on them. Every
register enable but two is low in most cycles of the workload: the sequencer's
slot registers (eight gates, 61 bits) are enabled in 72% of the cycles, and one
write-path enable (33 gates, 264 bits) in 47%.

Flip-flops by unit
------------------

800 MHz ("gated" counts those behind any gate, the lane gates included)::

   unit           flops  gated     mW  uW/flop
   g_lane[*]       2824   2824  2.482    0.879
   u_crossbar       784    784  0.768    0.980
   u_write_path    1645   1056  0.704    0.428
   u_b_collector   4096   4096  0.389    0.095
   u_writeback     1174    933  0.327    0.279
   u_sequencer      546    221  0.306    0.560
   u_a_collector   1536   1536  0.168    0.109
   u_readout        556    535  0.091    0.164
   u_c_collector    768    768  0.082    0.107
   u_op_queue        98     20  0.061    0.626
   u_status          30      8  0.017    0.564
   u_ring            33      0  0.003    0.099

By register, the ungated ones that cost most are the write path's staging
registers ``ab_data`` and ``cd_data`` (512 flip-flops, 0.476 mW): they shift in
every cycle and have no enable, while ``ab_valid`` and ``cd_valid`` are high in
35% of the cycles. The write-back's ``wb_wr_data`` and ``wb_wr_mask`` (128, 0.110
mW) load in every cycle, while a write is on in 35%. An ungated SDFHx1 whose data
rarely moves costs about 0.7 uW (``wb_wr_mask``, 64 flip-flops, 0.048 mW). The
write queue entries (1,024 flip-flops, 0.161 mW) are gated already; ``wr_valid``
is high in 55% of the workload's cycles.

Combinational power by unit could not be split: layout renames the cells it
builds, so 30,362 of the 30,633 combinational cells and data buffers carry no
unit in their names.

What it decided
---------------

- Lever 1: merge the gates of each enable (1,154 gates over about 160
  enables) onto a stronger gate cell with a tree behind it; the sequencer's slot
  registers keep their multiplexers; the write path's 47% enable keeps its gate.
- Lever 2: the ungated tree's fifth level exists mostly to drive the gates'
  clock pins, so it shrinks with them.
- Lever 3: the staging and write registers with no enable (the specification,
  section "RTL freeze").
