source [file join [file dirname [info script]] view_load.tcl]

# The kit has one set of extraction rules, so both corners' files hold the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_OUT)/${design}_$suffix.spef
