set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# clock nets behind the ring clock mux
set ring_port_net [[$block findBTerm ring_clk] getNet]
set ring_clock_nets {}
foreach iterm [$ring_port_net getITerms] {
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend ring_clock_nets [[$pin getNet] getName]
    }
  }
}

# scan flops by domain, with their centres
set core_flops {}
set ring_flops {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [$clock_net getName] in $ring_clock_nets} {
    lappend ring_flops $entry
  } else {
    lappend core_flops $entry
  }
  incr flop_count
}

# no flop without a scan twin may be left
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    utl::error FLW 941 "scan stitch: [$inst getName] is a plain flop"
  }
}

# serpentine over bands of two rows, from the south
proc serpentine {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $entry]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted {lindex $item 2}]
}
set core_order [serpentine $core_flops $band]
set ring_order [serpentine $ring_flops $band]

# chain bounds, lengths within one flop
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set bounds {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  lappend bounds [list $start [expr {$start + $length}]]
  set start [expr {$start + $length}]
}

# The ring flops stay together, so that a chain changes clock tree only twice in shift mode. They
# go in after the core flop nearest their centre, kept off the ends of the chain they fall in.
set ring_length [llength $ring_order]
set at 0
if {$ring_length > 0} {
  set sum_x 0
  set sum_y 0
  foreach entry $ring_order {
    incr sum_x [lindex $entry 1]
    incr sum_y [lindex $entry 2]
  }
  set centre_x [expr {$sum_x / $ring_length}]
  set centre_y [expr {$sum_y / $ring_length}]
  set best Inf
  set index 0
  foreach entry $core_order {
    set distance [expr {abs([lindex $entry 1] - $centre_x) + abs([lindex $entry 2] - $centre_y)}]
    if {$distance < $best} {
      set best $distance
      set at [expr {$index + 1}]
    }
    incr index
  }
  foreach bound $bounds {
    lassign $bound first end
    if {$at >= $first && $at < $end} {
      set at [expr {max($first + 1, min($at, $end - $ring_length - 1))}]
      break
    }
  }
}
set order [concat [lrange $core_order 0 [expr {$at - 1}]] $ring_order [lrange $core_order $at end]]

# A chain never ends on a synchronizer stage or a ring flop, since that flop would then drive
# scan_out, a port timed against clk. The nearest core flop before it moves to the end instead.
proc may_end {inst ring_names} {
  set name [$inst getName]
  expr {![regexp {sync|stage[0-9]} $name] && $name ni $ring_names}
}
set ring_names [lmap entry $ring_order {[lindex $entry 0] getName}]
set chains {}
foreach bound $bounds {
  lassign $bound first end
  set chain [lmap entry [lrange $order $first [expr {$end - 1}]] {lindex $entry 0}]
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index >= 0 && ![may_end [lindex $chain $index] $ring_names]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 942 "scan stitch: chain [llength $chains] has no flop that may end it"
  }
  if {$index != $last} {
    set moved [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $moved]]
  }
  lappend chains $chain
}

# old ties off SI and the scan outputs
set old_ties {}
foreach chain $chains {
  foreach inst $chain {
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL"} {
      dict set old_ties [$net getName] $net
      [$inst findITerm SI] disconnect
    }
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    dict set old_ties [$net getName] $net
    $port disconnect
  }
}

# Ties left without loads go. The scan output tie also holds constant flop inputs, so it
# stays, renamed to free the port's name.
set removed 0
dict for {name net} $old_ties {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    if {[$block findBTerm $name] ne "NULL"} {
      $net rename scan_tie_low_[$net getId]
    }
    continue
  }
  foreach inst $drivers {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      utl::error FLW 943 "scan stitch: $name is driven by [$inst getName], not a tie"
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}

# port buffers at the pins, pulled into the core
lassign $::env(SCAN_PORT_BUFFER) buffer_name buffer_in buffer_out
set buffer [$db findMaster $buffer_name]
proc port_centre {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc place_at {inst point} {
  lassign $point x y
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SDFH has only QN, so every flop inverts the shifted data.
set index 0
set open_outputs 0
set lines {}
foreach chain $chains {
  set port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $port_net
  }
  set head [odb::dbInst_create $block $buffer scan_in_buffer_$index]
  place_at $head [port_centre $port]
  [$head findITerm $buffer_in] connect $port_net
  set net [odb::dbNet_create $block scan_chain_${index}_head]
  [$head findITerm $buffer_out] connect $net

  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_output_[incr open_outputs]]
      [$inst findITerm QN] connect $net
    }
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set tail [odb::dbInst_create $block $buffer scan_out_buffer_$index]
  place_at $tail [port_centre $port]
  [$tail findITerm $buffer_in] connect $net
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  [$tail findITerm $buffer_out] connect $out_net
  $port connect $out_net

  set ring_count 0
  foreach inst $chain {
    if {[$inst getName] in $ring_names} {
      incr ring_count
    }
  }
  lappend lines [format "chain %2d: %d flops, %d of them in the ring domain, ends on %s" \
    $index [llength $chain] $ring_count [[lindex $chain end] getName]]
  incr index
}

global_connect

foreach line $lines {
  puts "scan stitch: $line"
}
puts "scan stitch: $flop_count flops in $chain_count chains, $ring_length ring flops in one run,\
  $removed tie cells removed"
