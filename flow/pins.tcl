set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] outline.tcl]
set die_box [$block getDieArea]
set width [expr {double([$die_box xMax]) / $dbu}]
set height [expr {double([$die_box yMax]) / $dbu}]
lassign [notch_corner $block] notch_x notch_y

# bus and scalar names in order
proc expand_ports {entries} {
  set names {}
  foreach {signal first last} $entries {
    if {$first eq ""} {
      lappend names $signal
      continue
    }
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$signal\[$bit\]"
    }
  }
  return $names
}

# first track of the layer at or after a coordinate, in um: y for a horizontal layer, x for a
# vertical one
proc next_track {layer_name value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr {round($value * $dbu)}]
  foreach track $tracks {
    if {$track >= $target} {
      return [expr {double($track) / $dbu}]
    }
  }
  utl::error FLW 904 "pins: no $layer_name track at or after $value um"
}

# Pins along a straight edge, from (x y) in the direction (dx dy), pitch in um. The first pin
# moves onto the next track of its layer, and the pitch is a whole number of tracks, so
# every pin lies on a track.
set pin_depth 0.24
proc place_row {names layer x y dx dy pitch depth} {
  set width 0.024
  if {$dx == 0} {
    set y [next_track $layer $y]
  } else {
    set x [next_track $layer $x]
  }
  foreach name $names {
    if {$dx == 0} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set x [expr {$x + $dx * $pitch}]
    set y [expr {$y + $dy * $pitch}]
  }
}

# widest pitch, in whole tracks, that fits the pins into a stretch of edge
proc fit_pitch {count length track} {
  set tracks [expr {int(floor($length / $count / $track))}]
  if {$tracks < 2} {
    utl::error FLW 902 "pins: $count pins do not fit into $length um at two tracks each"
  }
  return [expr {min($tracks, 8) * $track}]
}

# notch ports, in the neighbour's bit order
set csv [open $::env(NOTCH_PINS_CSV)]
set order(write) {}
set order(result) {}
gets $csv
while {[gets $csv line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] edge signal first last
  lappend order($edge) $signal $first $last
}
close $csv

# pins keep 1.08 um off the corners
set corner_gap 1.08

# operand write: the notch edge facing east, upward from the inner corner, on M4
set names [expand_ports $order(write)]
set pitch [fit_pitch [llength $names] [expr {$height - $notch_y - 2 * $corner_gap}] 0.048]
place_row $names M4 [expr {$notch_x - $pin_depth / 2}] [expr {$notch_y + $corner_gap}] 0 1 $pitch $pin_depth
puts [format "pins: %d operand write pins at a pitch of %.3f um" [llength $names] $pitch]

# result read-out: the notch edge facing north, eastward from the inner corner, on M5
set names [expand_ports $order(result)]
set pitch [fit_pitch [llength $names] [expr {$width - $notch_x - 2 * $corner_gap}] 0.048]
place_row $names M5 [expr {$notch_x + $corner_gap}] [expr {$notch_y - $pin_depth / 2}] 1 0 $pitch $pin_depth
puts [format "pins: %d result pins at a pitch of %.3f um" [llength $names] $pitch]

# op port: west edge, centred on the west arm, on M4
set names [expand_ports {op_valid {} {} op_ready {} {} op_data 0 63}]
set pitch 0.384
set start [expr {$height / 2 - $pitch * ([llength $names] - 1) / 2}]
place_row $names M4 [expr {$pin_depth / 2}] $start 0 1 $pitch $pin_depth
puts [format "pins: %d op pins at a pitch of %.3f um" [llength $names] $pitch]

# south edge: clk at the L's centroid (0.434 W), scan ports to either side, on M5
set names [expand_ports {scan_in 0 15 scan_en {} {} test_mode {} {} rst_n {} {} clk {} {} \
  ring_clk {} {} ring_rst_n {} {} ring_in {} {} ring_shift {} {} ring_update {} {} ring_out {} {} \
  scan_out 0 15}]
set pitch 1.92
set clock_x [expr {0.434 * $width}]
set start [expr {$clock_x - $pitch * [lsearch -exact $names clk]}]
place_row $names M5 $start [expr {$pin_depth / 2}] 1 0 $pitch $pin_depth
puts [format "pins: %d south edge pins at a pitch of %.3f um" [llength $names] $pitch]

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      set placed 1
    }
  }
  if {!$placed && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 903 "pins: [llength $unplaced] ports have no place, such as [lrange $unplaced 0 4]"
}
