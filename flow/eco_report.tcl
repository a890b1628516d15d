# Timing of the routed database in one mode at one corner, on parasitics extracted from
# its wires, as sign-off times it. Prints the worst setup and hold slack, the hold ends
# under the margin and the worst hold paths, with the paths from and to ports first.
set platform $::env(ECO_PLATFORM)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set margin $::env(ECO_HOLD_MARGIN)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_${corner_tag}_nldm_2*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(ECO_DB)

set ::clock_tree_built 1
read_sdc constraints/sangli_mma.$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $::env(ECO_WORK) report_${mode}_${corner}.spef]
write_spef $spef
read_spef $spef

# With scan_en held at 1 the timer passes no edge through the clock gates, whose
# registers would go untimed, so their test enables are left free in the shift mode.
if {$mode eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}

set setup [worst_slack -max]
set hold [worst_slack -min]

# hold ends under the margin, port paths first
set ports {}
set internal {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set line [format "%8.1f  %s -> %s" $slack $from $to]
  if {[string first / $from] < 0 || [string first / $to] < 0} {
    lappend ports $line
  } else {
    lappend internal $line
  }
}
puts [format "eco report: %s %s setup %.1f ps, hold %.1f ps, %d hold ends under %s ps (%d on port paths)" \
  $mode $corner_tag $setup $hold [expr {[llength $ports] + [llength $internal]}] $margin [llength $ports]]
foreach line [concat $ports $internal] {
  puts "eco report: $mode $corner_tag hold $line"
}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 1 -digits 1
