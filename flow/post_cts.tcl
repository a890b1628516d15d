set block [ord::get_db_block]

# A clock net's source, through the buffers and inverters of the tree, is the port's name or
# the instance that gates or selects the clock.
proc clock_source {net} {
  global clock_sources
  set start $net
  while {1} {
    if {[info exists clock_sources([$net getName])]} {
      set source $clock_sources([$net getName])
      break
    }
    if {[llength [$net getBTerms]] > 0} {
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source ""
      break
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      set source [$inst getName]
      break
    }
    set net [lindex $inputs 0]
  }
  set clock_sources([$start getName]) $source
  return $source
}

# leaf nets of the ungated clk tree, with their drivers' places
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [clock_source $net] ne "clk"} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [list $driver $x $y]
}
if {[dict size $leaves] == 0} {
  utl::error FLW 961 "post cts: clk has no buffered leaf nets"
}

# Each register file macro gets a buffer of its own, of the same cell as the nearest leaf
# buffer and fed from that buffer's input, so its clock arrives with that leaf's flops
# (or earlier, where the speed grade sets MACRO_CLOCK_LEVELS_UP and MACRO_CLOCK_BUFFER).
# The macro clock pins load 25 fF each, too much to hang on a leaf net as they are.
set macros {}
foreach pin $::macro_clock_pins {
  lassign $pin name terminal
  dict lappend macros $name $terminal
}
set index 0
dict for {name terminals} $macros {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $terminals 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best Inf
  dict for {leaf entry} $leaves {
    lassign $entry driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  set leaf_buffer [$nearest getInst]
  set feed ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set feed [$iterm getNet]
    }
  }
  # A speed grade may clock the macros early: the feed then moves up the tree by
  # MACRO_CLOCK_LEVELS_UP buffers, to the input of the leaf buffer's driver and so on.
  set levels [expr {[info exists ::env(MACRO_CLOCK_LEVELS_UP)] && $::env(MACRO_CLOCK_LEVELS_UP) ne "" ?
    $::env(MACRO_CLOCK_LEVELS_UP) : 0}]
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 962 "post cts: no buffer drives [$feed getName], $level of $levels levels up from [$leaf_buffer getName]"
    }
    set up ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set up [$iterm getNet]
      }
    }
    set feed $up
  }
  set master [$leaf_buffer getMaster]
  if {[info exists ::env(MACRO_CLOCK_BUFFER)] && $::env(MACRO_CLOCK_BUFFER) ne ""} {
    set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
    if {$master eq "NULL"} {
      utl::error FLW 963 "post cts: no cell $::env(MACRO_CLOCK_BUFFER) (MACRO_CLOCK_BUFFER)"
    }
  }
  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach terminal $terminals {
    [$inst findITerm $terminal] connect $net
  }
  $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "post cts: %s clocked by %s beside %s (%s, fed from %s, %d levels up), %.1f um off" $name \
    [$buffer getName] [$leaf_buffer getName] [$master getName] [$feed getName] $levels \
    [expr {double($best) / [$block getDbUnitsPerMicron]}]]
  incr index
}
global_connect

# The SDC is read again once the tree stands, so that the port budgets count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINT_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# cells added by repair, by kind
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict incr added [regsub {x[0-9p]+_ASAP7.*$} [[$inst getMaster] getName] {}]
  }
}

set report $::env(REPORTS_DIR)/4_clock_tree.rpt
set lines {}
dict for {kind count} $added {
  lappend lines "cells added by repair after the tree: $count $kind"
}
lappend lines [format "setup worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lappend lines [format "hold worst slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach command {
  {report_clock_latency -scenes slow} {report_clock_latency -scenes fast}
  {report_clock_skew -setup -scenes slow} {report_clock_skew -hold -scenes fast}
} {
  with_output_to_variable text $command
  lappend lines $text
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "post cts: $line"
}
