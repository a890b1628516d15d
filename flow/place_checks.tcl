# checks at the end of placement; any failure stops the flow

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# unconstrained endpoints
set report $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set text [read $channel]
close $channel
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
  lappend failures "$count unconstrained endpoints (see $report)"
}

# Constraints that match nothing: the SDC is read again in an interpreter of its own, in which
# only the object queries reach the design and every other command does nothing. Each pattern
# is looked up alone, so one that fails inside a list is caught too.
set ::sdc_unmatched {}
proc sdc_query {command args} {
  set options {}
  set patterns {}
  set whole 0
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-of_objects -filter -hsc}} {
      set whole 1
      lappend options $word [lindex $args [incr i]]
    } elseif {[string index $word 0] eq "-"} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {!$whole && [string match get_* $command]} {
    foreach pattern $patterns {
      if {[llength [$command -quiet {*}$options $pattern]] == 0} {
        lappend ::sdc_unmatched "$command $pattern"
      }
    }
  }
  set result [$command -quiet {*}$options $patterns]
  if {$whole && [llength $result] == 0} {
    lappend ::sdc_unmatched "$command $args"
  }
  return $result
}
set reader [interp create]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  $reader alias $command sdc_query $command
}
foreach command {all_inputs all_outputs all_clocks all_registers get_full_name get_name get_property} {
  $reader alias $command $command
}
$reader eval {proc unknown {args} {return ""}}
foreach file $::env(CONSTRAINT_FILE) {
  if {[catch {$reader eval [list source $file]} message]} {
    lappend failures "constraints $file cannot be read again: $message"
  }
}
interp delete $reader
foreach query [lsort -unique $::sdc_unmatched] {
  lappend failures "constraint matches nothing: $query"
}

# macros: on the row and site grid, R0 or MY, inside the L, no overlaps
source [file join [file dirname [info script]] outline.tcl]
lassign [notch_corner $block] notch_x notch_y
set die [$block getDieArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is in [$inst getOrient], R0 or MY expected"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend failures "macro $name at ([$box xMin] [$box yMin]) is off the site and row grid"
  }
  set inside_box [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set in_notch [expr {[$box xMax] > $notch_x * $dbu && [$box yMax] > $notch_y * $dbu}]
  if {!$inside_box || $in_notch} {
    lappend failures "macro $name is outside the L"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supply pins: every one on a net of its kind, and each grid joined up
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} {
  lappend failures "[llength $loose] supply pins without a supply net, such as [lrange $loose 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt} message]} {
    lappend failures "supply grid $net: $message"
  }
}

# placed timing at SS, the worst paths of each group
set lines [list [format "worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set paths [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $paths {
    lappend lines [format "%-12s %9.1f  %s -> %s" $group [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
set channel [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "place checks: $line"
}

# the placed layout for the open tools, which cannot read this database
write_def $::env(RESULTS_DIR)/3_place.def

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "place checks: $failure"
  }
  utl::error FLW 931 "place checks: [llength $failures] failures"
}
puts "place checks: passed"
