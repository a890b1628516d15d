# PLACED_DEF=FILE openroad -exit -no_init scripts/check_floorplan.tcl; FLOW_CONFIG and
# PLATFORM_DIR default to flow/config.mk and build/platform/asap7_m7

set project [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
if {![info exists ::env(PLACED_DEF)] || ![file exists $::env(PLACED_DEF)]} {
  puts "check_floorplan: PLACED_DEF names no file"
  exit 2
}
set config [setting FLOW_CONFIG $project/flow/config.mk]
set platform [setting PLATFORM_DIR $project/build/platform/asap7_m7]
set pin_order [setting NOTCH_PINS_CSV $project/doc/notch_pins.csv]

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# outline: an L in a 3:2 box, the north-east 0.4 W x 0.45 H cut out
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
# the die polygon as written in the DEF
set points {}
set channel [open $::env(PLACED_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*DIEAREA\s+(.*);} $line -> corners]} {
    foreach {x y} [regexp -all -inline {\-?\d+} $corners] {
      lappend points [list $x $y]
    }
    break
  }
}
close $channel
set notch {}
foreach point $points {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch $point
  }
}
if {[llength $points] != 6 || $notch eq ""} {
  fail "outline is not an L ([llength $points] corners)"
  set notch [list [$die xMax] [$die yMax]]
}
lassign $notch notch_x notch_y
set notch_width [expr {double([$die xMax] - $notch_x) / $width}]
set notch_height [expr {double([$die yMax] - $notch_y) / $height}]
set ratio [expr {double($width) / $height}]
set outline [format "outline %.3f x %.3f um, notch from (%.3f %.3f), %.3f W x %.3f H" \
  [um $width] [um $height] [um $notch_x] [um $notch_y] $notch_width $notch_height]
if {abs($ratio - 1.5) > 0.01 || abs($notch_width - 0.4) > 0.01 || abs($notch_height - 0.45) > 0.01} {
  fail $outline
} else {
  pass $outline
}

# utilization over the L: cells, taps and macros over the outline
set outline_area 0.0
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] x0 y0
  lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x1 y1
  set outline_area [expr {$outline_area + (double($x0) * $y1 - double($x1) * $y0) / 2}]
}
set outline_area [expr {abs($outline_area) / ($dbu * $dbu)}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / $outline_area}]
set line [format "utilization %.1f%% (%.1f um2 of instances in %.1f um2 of outline)" \
  $utilization $cell_area $outline_area]
# the window, in %, from the level's settings (FLOORPLAN_UTILIZATION, low and high): 40 to 60
# for the released grades
lassign [setting FLOORPLAN_UTILIZATION {40 60}] low high
if {$utilization > $high || $utilization < $low} {
  fail "$line, $low to $high% expected"
} else {
  pass "$line, window $low to $high%"
}

# macros: R0 or MY, so that their pins face the logic horizontally
set turned 0
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [$inst getName] is in [$inst getOrient]"
    incr turned
  }
}
if {$turned == 0} {
  pass "[llength $macros] macros in R0 or MY"
}

# keep-outs: no standard cell within 2 um of a macro or in the notch
set halo [expr {2 * $dbu}]
set in_halo {}
set in_notch {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend in_notch [$inst getName]
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo \
      && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
      lappend in_halo [$inst getName]
    }
  }
}
foreach {list what} [list $in_halo "within 2 um of a macro" $in_notch "in the notch"] {
  if {[llength $list] > 0} {
    fail "[llength $list] cells $what, such as [lrange $list 0 2]"
  } else {
    pass "no cell $what"
  }
}

# pins: side and layer by interface
proc pin_side {name} {
  switch -glob -- $name {
    op_* {return {west M4}}
    wr_* {return {write M4}}
    rd_* {return {result M5}}
    VDD - VSS {return {supply M7}}
    default {return {south M5}}
  }
}
set misplaced {}
set along(write) {}
set along(result) {}
foreach bterm [$block getBTerms] {
  lassign [pin_side [$bterm getName]] side layer
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on_layer [[$box getTechLayer] getName]
      switch $side {
        west {set edge [expr {[$box xMin] == [$die xMin]}]}
        south {set edge [expr {[$box yMin] == [$die yMin]}]}
        write {set edge [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y}]}
        result {set edge [expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x}]}
        supply {set edge 1}
      }
      if {!$edge || $on_layer ne $layer} {
        lappend misplaced "[$bterm getName] on $on_layer at ([um [$box xMin]] [um [$box yMin]]), $side edge on $layer expected"
      }
    }
    set box [lindex [$bpin getBoxes] 0]
    if {$side eq "write"} {
      dict set along(write) [$bterm getName] [$box yMin]
    } elseif {$side eq "result"} {
      dict set along(result) [$bterm getName] [$box xMin]
    }
  }
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off their edge or layer, such as [join [lrange $misplaced 0 1] {; }]"
} else {
  pass "[llength [$block getBTerms]] pins on their edges and layers"
}

# notch pins in the order of doc/notch_pins.csv, outward from the inner corner
set channel [open $pin_order]
gets $channel
set order(write) {}
set order(result) {}
while {[gets $channel line] >= 0} {
  lassign [split $line ,] edge signal first last
  if {$first eq ""} {
    lappend order($edge) $signal
  } else {
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend order($edge) "$signal\[$bit\]"
    }
  }
}
close $channel
foreach edge {write result} {
  set previous -1
  set wrong {}
  foreach name $order($edge) {
    if {![dict exists $along($edge) $name]} {
      lappend wrong "$name missing"
      continue
    }
    set place [dict get $along($edge) $name]
    if {$place <= $previous} {
      lappend wrong $name
    }
    set previous $place
  }
  if {[llength $wrong] > 0} {
    fail "$edge pins out of order: [lrange $wrong 0 2]"
  } else {
    pass "$edge pins in order ([llength $order($edge)])"
  }
}

# routing layers: M2 to M7 in the settings, nothing above M7 in the kit or the grid
set channel [open $config]
set text [read $channel]
close $channel
foreach {variable wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^\\s*export\\s+$variable\\s*\[?:\]?=\\s*(\\S+)" $text -> value]} {
    fail "$variable is not set in $config"
  } elseif {$value ne $wanted} {
    fail "$variable is $value, $wanted expected"
  } else {
    pass "$variable $value"
  }
}
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
    lappend above [$layer getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        lappend above [$layer getName]
      }
    }
  }
}
if {[llength $above] > 0} {
  fail "layers above M7: [lsort -unique $above]"
} else {
  pass "nothing above M7"
}

# scan: only scan flops
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    lappend plain "[$inst getName] ($master)"
  } elseif {[string match SDF* $master]} {
    incr scan
  }
}
if {[llength $plain] > 0 || $scan == 0} {
  fail "[llength $plain] plain flops, such as [lrange $plain 0 2]; $scan scan flops"
} else {
  pass "$scan scan flops, no plain flop"
}

# stretches of a track line inside the outline
proc outline_spans {points track horizontal} {
  set crossings {}
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$horizontal && $x0 == $x1 && $track >= min($y0, $y1) && $track < max($y0, $y1)} {
      lappend crossings $x0
    } elseif {!$horizontal && $y0 == $y1 && $track >= min($x0, $x1) && $track < max($x0, $x1)} {
      lappend crossings $y0
    }
  }
  set spans {}
  foreach {low high} [lsort -integer $crossings] {
    lappend spans [list $low $high]
  }
  return $spans
}

# Strap share: the length of M6 and M7 tracks inside the outline that straps take, counting a track
# as taken where a wire of the layer's width on it would break the spacing to a strap.
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set strap_width [expr {$horizontal ? [$box getDY] : [$box getDX]}]
        set reach [expr {$strap_width / 2 + [$layer getSpacing $strap_width 0] + [$layer getWidth] / 2}]
        set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        set from [expr {$horizontal ? [$box xMin] : [$box yMin]}]
        set to [expr {$horizontal ? [$box xMax] : [$box yMax]}]
        lappend straps [list [expr {$centre - $reach}] [expr {$centre + $reach}] $from $to]
      }
    }
  }
  set total 0.0
  set taken 0.0
  foreach track $tracks {
    foreach span [outline_spans $points $track $horizontal] {
      lassign $span low high
      set total [expr {$total + $high - $low}]
      set pieces {}
      foreach strap $straps {
        lassign $strap band_low band_high from to
        if {$track > $band_low && $track < $band_high && $to > $low && $from < $high} {
          lappend pieces [list [expr {max($from, $low)}] [expr {min($to, $high)}]]
        }
      }
      set end $low
      foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece from to
        set from [expr {max($from, $end)}]
        if {$to > $from} {
          set taken [expr {$taken + $to - $from}]
          set end $to
        }
      }
    }
  }
  set share [expr {$total > 0 ? 100.0 * $taken / $total : 100.0}]
  set line [format "%s straps take %.1f%% of the tracks inside the outline" $layer_name $share]
  if {$share > 25.0} {
    fail "$line, 25% at most"
  } else {
    pass $line
  }
}

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
