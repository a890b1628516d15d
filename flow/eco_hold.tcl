# The flow repairs hold in the func mode only, since a session holds one SDC. The shift mode
# clocks the ring domain from clk through the test clock mux, whose registers then see clk
# later than the port registers that its port budgets count from (ring_in to the first ring
# register missed hold by 1.6 ps at FF after routing). This stage times the routed database in
# the shift mode at the fast corner, with parasitics from the routed wires, puts in hold
# buffers where needed and routes the changed nets again.
set platform $::env(ECO_PLATFORM)
set results $::env(ECO_RESULTS)
set margin $::env(ECO_HOLD_MARGIN)

source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_FF_nldm_2*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $results/5_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_REPORTS)/5_eco_before.spef
read_spef $::env(ECO_REPORTS)/5_eco_before.spef

# The shift constraints hold scan_en at 1, and the timer then passes no rising edge through
# the clock gates, whose registers would go untimed. The test enables of the gates are left
# free instead, which keeps each gate's clock arc.
set_logic_dc [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]

report_checks -path_delay min -format full_clock_expanded -digits 1
set worst [worst_slack -min]
puts [format "eco: shift mode at FF, worst hold slack %.1f ps before" $worst]
if {$worst >= $margin} {
  puts "eco: nothing to repair"
  exit
}

# Filler and decap cells make room for the buffers, and the same masters fill the rows again
# afterwards. Only new cells may move, so the routed wires of the rest stay valid.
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
repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -verbose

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

# wires of every net on a new cell are routed again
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
puts "eco: [llength $added] hold buffers, [dict size $nets] nets routed again"

source [file join [file dirname [info script]] detail_route_pre.tcl]
detailed_route -output_drc $::env(ECO_REPORTS)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
source [file join [file dirname [info script]] detail_route_post.tcl]

filler_placement [dict keys $fill_masters]
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_REPORTS)/5_eco_after.spef
read_spef $::env(ECO_REPORTS)/5_eco_after.spef
report_checks -path_delay min -format full_clock_expanded -digits 1
puts [format "eco: shift mode at FF, worst hold slack %.1f ps after" [worst_slack -min]]
write_db $results/5_route.odb
