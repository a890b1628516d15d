array set setting {
    out build/synth
    top sangli_mma
    sdc constraints/sangli_mma.func.sdc
    platform build/platform/asap7_m7
    threads 4
    rtl rtl/*.sv
}
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value] || ![info exists setting($key)]} {
        error "synth: unknown setting '$word', expected one of [array names setting] as key=value"
    }
    set setting($key) $value
}
set out $setting(out)
set top $setting(top)
set platform $setting(platform)
file mkdir $out

# slow corner, every threshold flavour, register file last for its ns units
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*]]
read_liberty $libraries
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Flip-flops stay plain D cells that have a scan twin (DFFHQx4 has none).
set_dont_use {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Register enables of 8 bits or more become clock gates, beside the lane gates
# of the RTL: the power report of the workload put half of the cells' power in
# flip-flops that hold their value most cycles (collectors, write path,
# write-back). The test enable of these gates is tied low here and moved onto
# scan_en after the floorplan.
# Registers that share an enable share one gate of up to 64 bits, on ICGx2 with
# the tree that layout builds behind it, rather than gates of eight on ICGx1: each gate's
# clock pin toggles in every cycle, and release 1.2's 1,154 gates put 2.4 pF of
# clock pins on the ungated tree. The sequencer's slot registers, whose enable
# is high in 72% of the workload's cycles, keep their multiplexers.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8 -max_bits 64 -except {u_sequencer.slot_*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

set_thread_count [expr {min(8, $setting(threads))}]

# Registers keep their names and polarity, and equal or constant ones stay,
# so that the equivalence and sign-off checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top [lsort [glob {*}$setting(rtl)]]
read_sdc -read_dir /opt/signoff $setting(sdc)

synthesize -stages $out/stages

# netlist and its inputs for equivalence
write_netlist $out/$top.v
file copy -force $setting(sdc) $out/$top.sdc
write_reference -findings $out/$top.ref.findings $out/$top.ref.v

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/$top.registers.tsv

# cell count and threshold mix
set registers [llength [lmap cell [all_registers -cells] { if {[get_property $cell is_macro]} continue; set cell }]]
set total 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_SL [get_property $cell ref_name]]} { incr slvt }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]

# Worst slack by the layout estimate (FLOW-040), and by ideal clocks and
# fan-out wires before repair, which reads far worse.
set channel [open $out/estimate.txt]
set estimated [lmap {match value} [regexp -all -inline {slack (-?[0-9.]+)} [read $channel]] { set value }]
close $channel
set slack [expr {[llength $estimated] ? [lindex [lsort -real $estimated] 0] : 1e30}]
set ideal [worst_slack -max]

set summary [open $out/summary.txt w]
puts $summary "top $top"
puts $summary "cells $total"
puts $summary "registers $registers"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_cells %d" $slvt]
puts $summary [format "slvt_share_pct %.1f" $share]
puts $summary [format "worst_slack_ps %.1f" $slack]
puts $summary [format "ideal_worst_slack_ps %.1f" $ideal]
close $summary
puts [format "synth: %s, %d cells, %.1f um2 of cells, SLVT %.1f%%, worst slack %.1f ps (%.1f ps with ideal wires)" \
    $top $total $area $share $slack $ideal]

# the specification allows at most 32% of cells in SLVT
if {$share > 32.0} {
    flow_warning [format "SLVT share %.1f%% is above 32%%" $share]
}
