# Routing takes a few ps of the hold margin that the flow leaves after the clock tree, and the
# flow times only the func mode, with scan_en free. This stage times the routed database in
# one mode on parasitics extracted from its wires, puts in hold buffers wherever the fast
# corner misses the margin, with setup watched at the slow corner, and routes the changed
# nets again. The Makefile runs it for each mode in turn.
set platform $::env(ECO_PLATFORM)
set results $::env(ECO_RESULTS)
set mode $::env(ECO_MODE)
set margin $::env(ECO_HOLD_MARGIN)
set port_margin $::env(ECO_PORT_HOLD_MARGIN)

source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_${tag}_nldm_2*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $results/5_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/sangli_mma.$mode.sdc
set_propagated_clock [all_clocks]

# With scan_en held at 1 the timer passes no edge through the clock gates, whose
# registers would go untimed, so their test enables are left free in the shift mode.
if {$mode eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}

source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(ECO_REPORTS)/5_eco_${mode}_before.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
puts [format "eco: %s mode, hold %.1f ps at FF, setup %.1f ps at SS before" \
  $mode [worst_slack -min -corner fast] [worst_slack -max -corner slow]]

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
proc repair_hold {hold_margin} {
  if {[info exists ::env(ECO_REPAIR_TCL)]} {
    source $::env(ECO_REPAIR_TCL)
  } else {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -verbose
  }
}

# Port paths first, to a wider margin: their budgets count from the register nearest the mean
# clock arrival, which sign-off picks on its own extraction, and sign-off read them up to
# 7 ps worse than this extraction does (register paths up to 1.3 ps). The register paths are
# set aside for this pass only.
set registers [all_registers]
set_false_path -hold -from $registers -to $registers
repair_hold $port_margin
unset_path_exceptions -hold -from $registers -to $registers
repair_hold $margin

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
puts "eco: $mode mode, [llength $added] hold buffers, [dict size $nets] nets routed again"

source [file join [file dirname [info script]] detail_route_pre.tcl]
detailed_route -output_drc $::env(ECO_REPORTS)/5_eco_${mode}_drc.rpt -droute_end_iter 64 -verbose 1
source [file join [file dirname [info script]] detail_route_post.tcl]

filler_placement [dict keys $fill_masters]
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(ECO_REPORTS)/5_eco_${mode}_after.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1
puts [format "eco: %s mode, hold %.1f ps at FF, setup %.1f ps at SS after" \
  $mode [worst_slack -min -corner fast] [worst_slack -max -corner slow]]
write_db $results/5_route.odb
