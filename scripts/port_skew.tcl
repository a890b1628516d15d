# DESIGN_DEF=FILE [SPEF=FILE] openroad -exit -no_init scripts/port_skew.tcl
# Optional: SDC (the func constraints), PLATFORM_DIR, CLOCKS (auto, ideal or propagated),
# EXTRA_TCL (sourced after the SDC), WORK (build/checks_own/port_skew),
# INSERTION_REFERENCE (a CSV of grade,corner,group,mean_ps) with INSERTION_GRADE and
# INSERTION_WINDOW (ps, default 10): each group's mean insertion is then held within the
# window of the reference's figure for that grade, corner and group

set project [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc cannot_run {message} {
  puts "port skew: cannot run: $message"
  puts "port skew: FAIL"
  exit 2
}

set def [setting DESIGN_DEF ""]
set spef [setting SPEF ""]
set sdc [setting SDC $project/constraints/sangli_mma.func.sdc]
set platform [setting PLATFORM_DIR $project/build/platform/asap7_m7]
set clocks [setting CLOCKS auto]
set extra [setting EXTRA_TCL ""]
set work [setting WORK $project/build/checks_own/port_skew]
set reference_file [setting INSERTION_REFERENCE ""]
set reference_grade [setting INSERTION_GRADE ""]
set window [setting INSERTION_WINDOW 10.0]
foreach file [list $def $sdc] {
  if {$file eq "" || ![file exists $file]} {
    cannot_run "no file '$file' (DESIGN_DEF, SDC)"
  }
}
if {$spef ne "" && ![file exists $spef]} {
  cannot_run "no SPEF $spef"
}
puts "port skew: $def, constraints [file tail $sdc], corners SS and FF"

# the port groups, the reference's reader and the measurement of the registers' insertion,
# shared with the flow's insertion ECO (flow/eco_insertion.tcl)
source [file join $project scripts port_groups.tcl]

# reference insertion of each group (read_insertion_reference, scripts/port_groups.tcl)
set reference {}
if {$reference_file ne ""} {
  if {$reference_grade eq ""} {
    cannot_run "INSERTION_REFERENCE needs INSERTION_GRADE"
  }
  if {[catch {read_insertion_reference $reference_file $reference_grade} reference]} {
    cannot_run $reference
  }
  puts "insertion reference: $reference_file, grade $reference_grade, window $window ps"
}
set compared {}

# sign-off bar for ASAP7: 5% of the period or 30 ps, whichever is larger
set share 0.05
set floor_ps 30.0

# the kit's Liberty and LEF repeat these warnings on every read
foreach {tool id} {STA 1111 STA 1140 STA 1212 ORD 2056} {
  suppress_message $tool $id
}

# libraries and layout
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  define_corners ss ff
  foreach {corner tag} {ss SS ff FF} {
    set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${tag}_nldm_*]]
    foreach library $libraries {
      read_liberty -corner $corner $library
    }
    # the register file has one typical view for both corners
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  }
  read_def $def
} message]} {
  cannot_run $message
}

# A clock port that still drives its registers directly has no tree: clocks
# then stay ideal and every insertion delay is zero but for set_clock_latency.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set clock_loads [expr {$clock_net eq "NULL" ? 0 : [$clock_net getITermCount]}]
if {$clocks eq "auto"} {
  set clocks [expr {$clock_loads > 64 ? "ideal" : "propagated"}]
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]

# a routed layout without the flow's SPEF is extracted here
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && $spef eq ""} {
  file mkdir $work
  set spef $work/extracted.spef
  if {[catch {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  } message]} {
    cannot_run "extraction: $message"
  }
}

# functional mode, with scan_en held by the SDC
unset -nocomplain ::env(FLOW_SCAN_FREE)
if {[catch {
  if {$spef ne ""} {
    read_spef $spef
  }
  read_sdc $sdc
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  if {$extra ne ""} {
    source $extra
  }
} message]} {
  cannot_run $message
}
if {$clocks eq "ideal"} {
  puts "clocks: IDEAL, no clock tree yet (the clk port's net has $clock_loads loads), so insertion delays are zero but for set_clock_latency"
} else {
  puts "clocks: propagated through the tree (the clk port's net has $clock_loads loads)"
}
puts "parasitics: [expr {$spef eq "" ? "none" : $spef}]"

set failures 0
set checked 0
foreach corner {ss ff} {
  foreach {group patterns} $groups {
    set registers {}
    set missing {}
    dict for {instance entry} [port_registers $patterns $corner] {
      if {[llength $entry]} {
        dict set registers $instance $entry
      } else {
        lappend missing $instance
      }
    }
    set label "[string toupper $corner] [format %-4s $group]"
    if {[llength $missing]} {
      puts "FAIL $label no path into [llength $missing] launch registers, such as [lindex $missing 0]"
      incr failures
    }
    if {![dict size $registers]} {
      puts "FAIL $label no port register found"
      incr failures
      continue
    }

    # the slowest clock of the group sets the period
    set names [lsort -unique [lmap {instance entry} $registers { lindex $entry 1 }]]
    set period 0.0
    foreach name $names {
      set period [expr {max($period, [get_property [get_clocks $name] period])}]
    }
    set limit [expr {max($share * $period, $floor_ps)}]

    set latencies [lmap {instance entry} $registers { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set outliers {}
    dict for {instance entry} $registers {
      set gap [expr {[lindex $entry 0] - $mean}]
      if {abs($gap) > $limit} {
        lappend outliers [list $instance [lindex $entry 0] $gap [expr {abs($gap)}]]
      }
    }
    set verdict [expr {[llength $outliers] ? "FAIL" : "PASS"}]
    puts [format "%s %s %-8s %4d registers  insertion min %.1f mean %.1f max %.1f ps  spread %+.1f/%+.1f ps  limit %.1f ps" \
      $verdict $label [join $names ,] [dict size $registers] $low $mean $high [expr {$low - $mean}] [expr {$high - $mean}] $limit]
    foreach outlier [lrange [lsort -real -decreasing -index 3 $outliers] 0 9] {
      lassign $outlier instance latency gap
      puts [format "     %s at %.1f ps, %+.1f ps from the mean" $instance $latency $gap]
    }
    incr checked
    if {[llength $outliers]} {
      incr failures
    }
    set key "[string toupper $corner] $group"
    if {[dict exists $reference $key]} {
      set was [dict get $reference $key]
      set shift [expr {$mean - $was}]
      set verdict [expr {abs($shift) > $window ? "FAIL" : "PASS"}]
      puts [format "%s %s insertion mean %.1f ps against %.1f ps of the reference: %+.1f ps, window %.1f ps" \
        $verdict $label $mean $was $shift $window]
      if {$verdict eq "FAIL"} {
        incr failures
      }
      lappend compared $key
    }
  }
}
dict for {key was} $reference {
  if {$key ni $compared} {
    puts "FAIL $key insertion: the reference has $was ps, but the group was not measured"
    incr failures
  }
}

puts "port skew: $checked groups measured, $failures failed: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
