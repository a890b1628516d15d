# Port paths again, one corner a session. The port budgets count from a reference register
# whose clock latency mixes the corners when both are loaded, so the hold ECO's two-corner
# session read some port paths over 15 ps better than a session of one corner, as sign-off
# times them. Each port end under the margin gets hold buffers here, with only register
# paths set aside. The database is left as it is when no port end is under the margin.
set platform $::env(ECO_PLATFORM)
set results $::env(ECO_RESULTS)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set port_margin $::env(ECO_PORT_HOLD_MARGIN)
set corner_tag [dict get {slow SS fast FF} $corner]

source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_${corner_tag}_nldm_2*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $results/5_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/sangli_mma.$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}

source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(ECO_REPORTS)/5_eco_ports_${mode}_${corner}.spef
write_spef $spef
read_spef $spef

# port ends under the margin
set registers [all_registers]
set_false_path -hold -from $registers -to $registers
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $port_margin] {
  lappend ends [format "%.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts [format "eco ports: %s mode at %s, %d port ends under %s ps, worst %.1f ps, setup %.1f ps before" \
  $mode $corner_tag [llength $ends] $port_margin [worst_slack -min] [worst_slack -max]]
foreach end [lrange $ends 0 19] {
  puts "eco ports: $mode $corner_tag under the margin $end"
}
if {[llength $ends] == 0} {
  exit
}

# the same steps as the hold ECO: fill out, only new cells move, their nets routed again
set fill_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    dict set fill_masters [$master getName] 1
    odb::dbInst_destroy $inst
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set hold_margin $port_margin
source $::env(ECO_REPAIR_TCL)

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco ports: $mode mode at $corner_tag, [llength $added] hold buffers, [dict size $nets] nets routed again"

source [file join [file dirname [info script]] detail_route_pre.tcl]
detailed_route -output_drc $::env(ECO_REPORTS)/5_eco_ports_${mode}_${corner}_drc.rpt -droute_end_iter 64 -verbose 1
source [file join [file dirname [info script]] detail_route_post.tcl]

filler_placement [dict keys $fill_masters]
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts [format "eco ports: %s mode at %s, worst port hold %.1f ps, setup %.1f ps after" \
  $mode $corner_tag [worst_slack -min] [worst_slack -max]]
write_db $results/5_route.odb
