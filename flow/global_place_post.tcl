# after global placement: input port buffers, then the scan chains
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
