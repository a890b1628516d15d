source [file join [file dirname [info script]] view_load.tcl]
read_spef $::env(VIEW_OUT)/${design}_$suffix.spef

# functional constraints as the router reads them, with the tree in place
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_OUT)/$design.sdc
