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
  # MACRO_CLOCK_LEVELS, pairs of a macro name pattern and a count, sets it for single macros
  if {[info exists ::env(MACRO_CLOCK_LEVELS)]} {
    foreach {pattern count} $::env(MACRO_CLOCK_LEVELS) {
      if {[string match $pattern $name]} {
        set levels $count
        break
      }
    }
  }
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
  set cell [expr {[info exists ::env(MACRO_CLOCK_BUFFER)] ? $::env(MACRO_CLOCK_BUFFER) : ""}]
  # MACRO_CLOCK_CELLS, pairs of a macro name pattern and a cell, picks the cell of single
  # macros, so that each lands in its window ahead of its collectors
  if {[info exists ::env(MACRO_CLOCK_CELLS)]} {
    foreach {pattern named} $::env(MACRO_CLOCK_CELLS) {
      if {[string match $pattern $name]} {
        set cell $named
        break
      }
    }
  }
  if {$cell ne ""} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 963 "post cts: no cell $cell (MACRO_CLOCK_BUFFER, MACRO_CLOCK_CELLS)"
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

# A speed grade may clock the gates of one port group's registers later by a buffer at
# each gate's clock pin (CLOCK_TRIM_SINKS, a pattern of register names, and
# CLOCK_TRIM_BUFFER), so that the group's mean insertion stays where release 1.2 put
# it and the chip balances it (doc/port_insertion.csv, held by make port-skew). The
# buffers are kept as placed: no later step sizes or removes them.
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[gated_registers [$out getNet]]
        }
      }
    } elseif {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend found [$inst getName]
    }
  }
  return $found
}
set trim_pattern [expr {[info exists ::env(CLOCK_TRIM_SINKS)] ? $::env(CLOCK_TRIM_SINKS) : ""}]
set trimmed {}
if {$trim_pattern ne ""} {
  set trim_master [[ord::get_db] findMaster $::env(CLOCK_TRIM_BUFFER)]
  if {$trim_master eq "NULL"} {
    utl::error FLW 964 "post cts: no cell $::env(CLOCK_TRIM_BUFFER) (CLOCK_TRIM_BUFFER)"
  }
  # CLOCK_TRIM_GATES, if set, trims only so many of the matching gates, in name order,
  # where a buffer at each would move the group's mean too far
  set trim_most [expr {[info exists ::env(CLOCK_TRIM_GATES)] && $::env(CLOCK_TRIM_GATES) ne "" ?
    $::env(CLOCK_TRIM_GATES) : 1000000}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [list [$inst getName] $inst]
    }
  }
  foreach entry [lsort -index 0 $gates] {
    set inst [lindex $entry 1]
    if {[llength $trimmed] >= $trim_most} {
      break
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set registers [gated_registers $gated]
    set matching [llength [lsearch -all -glob $registers $trim_pattern]]
    if {$matching == 0} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    set index [llength $trimmed]
    set buffer [odb::dbInst_create $block $trim_master clock_trim_$index]
    set net [odb::dbNet_create $block clock_trim_net_$index]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $feed
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend trimmed [$buffer getName]
    puts "post cts: [$inst getName] ($matching of [llength $registers] registers match $trim_pattern) clocked through [$buffer getName], [$trim_master getName]"
  }
  if {![llength $trimmed]} {
    utl::error FLW 965 "post cts: no clock gate drives registers that match $trim_pattern (CLOCK_TRIM_SINKS)"
  }
}
global_connect
foreach name $trimmed {
  set_dont_touch [get_cells $name]
}

# A level may drive a small clock's registers from one buffer (CLOCK_ONE_BUFFER, clock port
# names, with CLOCK_ONE_BUFFER_CELL): the tree that the builder made below the clock's root
# gate (the port, or the gate or mux that it feeds) is taken out, and one buffer at the centre
# of the clock's registers drives them all. On the compact outline the ring clock's 25
# registers lie 55 um from the ring clock mux, and the builder's tree put a BUFx3 halfway,
# which made the ring group 43 ps later than the level's reference at SS (run 35). A buffer
# beside the mux instead left the farthest clock pins at 67.6 ps of slew at TT, over
# sign-off's 60 ps (run 35), and one at the centre, driven by the mux over the 55 um, left that
# wire at 65 ps at SS (run 36): CLOCK_ONE_BUFFER_ROOT_CELL puts a buffer beside the root gate
# to drive it. The insertion ECO (flow/eco_insertion.tcl) then sizes the buffers and sets the
# clock's delay.
proc tree_below {net parity} {
  set cells {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master] && [string match clkbuf_* [$inst getName]]} {
      lappend cells $inst
      set next [expr {[regexp {^(INV|CKINV)} $master] ? !$parity : $parity}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [tree_below [$out getNet] $next] more_cells more_sinks
          lappend cells {*}$more_cells
          lappend sinks {*}$more_sinks
        }
      }
    } else {
      lappend sinks [list $iterm $parity]
    }
  }
  return [list $cells $sinks]
}
set one_buffer [expr {[info exists ::env(CLOCK_ONE_BUFFER)] ? $::env(CLOCK_ONE_BUFFER) : ""}]
foreach clock $one_buffer {
  set master [[ord::get_db] findMaster $::env(CLOCK_ONE_BUFFER_CELL)]
  if {$master eq "NULL"} {
    utl::error FLW 966 "post cts: no cell $::env(CLOCK_ONE_BUFFER_CELL) (CLOCK_ONE_BUFFER_CELL)"
  }
  # the root net: the port's, or the output of the single gate that the port feeds
  set root [[$block findBTerm $clock] getNet]
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
    set gate [[lindex $loads 0] getInst]
    set root [[lindex [lmap out [$gate getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
  } else {
    set gate ""
  }
  lassign [tree_below $root 0] cells sinks
  if {![llength $cells]} {
    utl::error FLW 967 "post cts: $clock has no tree below [$root getName] (CLOCK_ONE_BUFFER)"
  }
  foreach sink $sinks {
    lassign $sink iterm parity
    if {$parity} {
      utl::error FLW 968 "post cts: [[$iterm getInst] getName] is clocked by an inverted $clock (CLOCK_ONE_BUFFER)"
    }
  }
  # the buffer stands at the registers' centre, so that its short wires keep the clock pins'
  # slew sharp, and the root gate drives the long wire to it
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[[lindex $sink 0] getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  foreach inst $cells {
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set net [$out getNet]
        $out disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  # CLOCK_ONE_BUFFER_ROOT_CELL, if set, is a buffer beside the root gate that drives the long
  # wire to the one buffer, so that the gate's own drive does not set the wire's delay
  set feed $root
  set root_buffer ""
  if {[info exists ::env(CLOCK_ONE_BUFFER_ROOT_CELL)] && $::env(CLOCK_ONE_BUFFER_ROOT_CELL) ne ""} {
    set root_master [[ord::get_db] findMaster $::env(CLOCK_ONE_BUFFER_ROOT_CELL)]
    if {$root_master eq "NULL"} {
      utl::error FLW 969 "post cts: no cell $::env(CLOCK_ONE_BUFFER_ROOT_CELL) (CLOCK_ONE_BUFFER_ROOT_CELL)"
    }
    if {$gate ne ""} {
      lassign [$gate getLocation] root_x root_y
    } else {
      lassign [[$block findBTerm $clock] getFirstPinLocation] found root_x root_y
    }
    set root_buffer [odb::dbInst_create $block $root_master clock_one_root_$clock]
    set feed [odb::dbNet_create $block clock_one_root_net_$clock]
    $feed setSigType CLOCK
    [$root_buffer findITerm A] connect $root
    [$root_buffer findITerm Y] connect $feed
    $root_buffer setLocation $root_x $root_y
    $root_buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$root_buffer getName]]
  }
  set buffer [odb::dbInst_create $block $master clock_one_buffer_$clock]
  set net [odb::dbNet_create $block clock_one_net_$clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  puts "post cts: $clock, [llength $sinks] sinks driven by [$buffer getName] ([$master getName]) at their centre, fed from [$root getName][expr {$root_buffer ne "" ? " through [$root_buffer getName] ([$root_master getName]) beside the root" : ""}], [llength $cells] tree cells taken out"
}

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
source [file join [file dirname [info script]] port_buffers.tcl]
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
