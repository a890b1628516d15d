source [file join [file dirname [info script]] view_load.tcl]
read_spef $::env(VIEW_OUT)/${design}_$suffix.spef

# each mode's constraints as the router reads them, with the tree in place; the func file
# keeps the plain name and the shift one carries its mode
set mode func
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set mode $::env(VIEW_MODE)
}
set source [regsub {\.func\.sdc$} $::env(VIEW_SDC) .$mode.sdc]
if {![file exists $source]} {
  utl::error FLW 973 "sdc view: no $mode constraints at $source"
}
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $source
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_OUT)/[expr {$mode eq "func" ? $design : "${design}_$mode"}].sdc
