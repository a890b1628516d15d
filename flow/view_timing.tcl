source [file join [file dirname [info script]] view_load.tcl]
read_spef $::env(VIEW_OUT)/${design}_$suffix.spef

# The func views keep the plain names and another mode's carry its name (sangli_mma_shift_ss). A
# mode's constraints lie beside the func ones.
set mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set mode $::env(VIEW_MODE)
}
set source [regsub {\.func\.sdc$} $::env(VIEW_SDC) .$mode.sdc]
if {![file exists $source] || ([regexp {\.(\w+)\.sdc$} $source -> named] && $named ne $mode)} {
  utl::error FLW 972 "timing view: no $mode constraints at $source"
}
set view [expr {$mode eq "func" ? "${design}_$suffix" : "${design}_${mode}_$suffix"}]

# The constraints are read without set_driving_cell, since the model would count the input
# driver into every arc and the parent adds its own.
set channel [open $source]
set lines [split [read $channel] \n]
close $channel
set kept [lmap line $lines {expr {[regexp {^\s*set_driving_cell\M} $line] ? [continue] : $line}}]
if {[llength $kept] == [llength $lines]} {
  utl::error FLW 971 "timing view: $source has no set_driving_cell to leave out"
}
set sdc $::env(VIEW_WORK)/$view.sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel

# scan_en stays held in func even where the flow has left it free for hold repair
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# every view holds the cell sangli_mma, so the parent loads one library a mode and corner
write_timing_model -library_name $view $::env(VIEW_OUT)/$view.lib

report_worst_slack -max
report_worst_slack -min
