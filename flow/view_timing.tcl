source [file join [file dirname [info script]] view_load.tcl]
read_spef $::env(VIEW_OUT)/${design}_$suffix.spef

# The constraints are read without set_driving_cell, since the model would count the input
# driver into every arc and the parent adds its own.
set channel [open $::env(VIEW_SDC)]
set lines [split [read $channel] \n]
close $channel
set kept [lmap line $lines {expr {[regexp {^\s*set_driving_cell\M} $line] ? [continue] : $line}}]
if {[llength $kept] == [llength $lines]} {
  utl::error FLW 971 "timing view: $::env(VIEW_SDC) has no set_driving_cell to leave out"
}
set sdc $::env(VIEW_WORK)/${design}_$suffix.sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$suffix $::env(VIEW_OUT)/${design}_$suffix.lib

report_worst_slack -max
report_worst_slack -min
