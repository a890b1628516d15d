# The chip grid joins the block only at the ends of its M7 straps, so the supply pins are short
# shapes there and the straps stay plain special wiring. Pins along whole straps would let an IR
# run hold every strap at the supply.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pin_length [expr {round($::env(SUPPLY_PIN_LENGTH) * $dbu)}]

source [file join [file dirname [info script]] outline.tcl]
lassign [notch_corner $block] notch_x notch_y
set notch_x [expr {round($notch_x * $dbu)}]
set notch_y [expr {round($notch_y * $dbu)}]
set die [$block getDieArea]
set strap_layer [$tech findLayer M7]

set failures {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  $port setSpecial
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }

  # each strap runs on to the die edge, where a pin covers its last stretch
  set ends 0
  set strap_count 0
  foreach swire [$net getSWires] {
    set straps {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach strap $straps {
      lassign $strap x_min y_min x_max y_max
      set top [expr {$x_max > $notch_x ? $notch_y : [$die yMax]}]
      set bottom [$die yMin]
      if {$y_max > $top || $y_min < $bottom} {
        lappend failures "$net_name strap at x [expr {double($x_min) / $dbu}] leaves the outline"
        continue
      }
      if {$y_min > $bottom} {
        odb::dbSBox_create $swire $strap_layer $x_min $bottom $x_max $y_min STRIPE
      }
      # A strap that straddles the notch corner's x ends at the inner corner, inside the L,
      # where the chip grid cannot join it: it keeps the end that the grid gave it, with no
      # pin there, and is fed from the south edge alone.
      set ends_inside [expr {$x_min < $notch_x && $x_max > $notch_x}]
      if {$ends_inside} {
        puts [format "supply pins: %s strap at x %.3f to %.3f straddles the inner corner, fed from the south edge only" \
          $net_name [expr {double($x_min) / $dbu}] [expr {double($x_max) / $dbu}]]
      } elseif {$y_max < $top} {
        odb::dbSBox_create $swire $strap_layer $x_min $y_max $x_max $top STRIPE
      }
      set shapes [list $bottom [expr {$bottom + $pin_length}]]
      if {!$ends_inside} {
        lappend shapes [expr {$top - $pin_length}] $top
      }
      incr strap_count
      foreach {low high} $shapes {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $strap_layer $x_min $low $x_max $high
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if {$ends == 0} {
    lappend failures "$net_name has no M7 strap"
  }
  puts "supply pins: $net_name has $ends pin shapes at the ends of $strap_count M7 straps"
}

# Strap share of the routing tracks inside the outline. A track is lost where a wire of the
# layer's width on it would break the spacing to a strap, which grows with the strap's width.
proc track_share {block layer_name notch_x notch_y} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set die [$block getDieArea]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]

  # track length inside the L
  set total 0.0
  foreach track $tracks {
    if {$vertical} {
      set total [expr {$total + ($track < $notch_x ? [$die yMax] : $notch_y)}]
    } else {
      set total [expr {$total + ($track < $notch_y ? [$die xMax] : $notch_x)}]
    }
  }

  set bands {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set width [expr {$vertical ? [$box getDX] : [$box getDY]}]
        set reach [expr {$width / 2 + [$layer getSpacing $width 0] + [$layer getWidth] / 2}]
        if {$vertical} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend bands [list [expr {$centre - $reach}] [expr {$centre + $reach}] [$box yMin] [$box yMax]]
        } else {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          lappend bands [list [expr {$centre - $reach}] [expr {$centre + $reach}] [$box xMin] [$box xMax]]
        }
      }
    }
  }

  # lost length of each track, overlapping straps counted once
  set lost 0.0
  foreach track $tracks {
    set pieces {}
    foreach band $bands {
      lassign $band low high from to
      if {$track > $low && $track < $high} {
        lappend pieces [list $from $to]
      }
    }
    set end -Inf
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece from to
      set from [expr {max($from, $end)}]
      if {$to > $from} {
        set lost [expr {$lost + $to - $from}]
        set end $to
      }
    }
  }
  return [expr {100.0 * $lost / $total}]
}
set lines {}
foreach layer {M5 M6 M7} {
  lappend lines [format "%s straps take %.1f%% of the tracks inside the outline" $layer \
    [track_share $block $layer $notch_x $notch_y]]
}
set channel [open $::env(REPORTS_DIR)/2_supply_straps.rpt w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "supply pins: $line"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "supply pins: $failure"
  }
  utl::error FLW 951 "supply pins: [llength $failures] failures"
}
