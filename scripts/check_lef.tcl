# LEF_VIEW=FILE DESIGN_DEF=FILE openroad -exit -no_init scripts/check_lef.tcl; TECH_LEF,
# NOTCH_PINS_CSV and WORK default to the seven-metal platform, the flow's notch pin list and
# build/checks_own/lef

set project [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc cannot_run {message} {
  puts "lef view: cannot run: $message"
  puts "lef view: FAIL"
  exit 2
}

set view [setting LEF_VIEW $project/build/handoff/sangli_mma.lef]
set def [setting DESIGN_DEF $project/build/pnr/results/asap7/sangli_mma/base/6_final.def]
set tech_lef [setting TECH_LEF $project/build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef]
set pin_order [setting NOTCH_PINS_CSV $project/doc/notch_pins.csv]
set work [setting WORK $project/build/checks_own/lef]
foreach file [list $view $def $tech_lef $pin_order] {
  if {![file isfile $file]} {
    cannot_run "no file $file"
  }
}
puts "lef view: $view against [file tail $def]"

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# The routed DEF is cut down to its header, outline and pins, so that it reads without
# the cell libraries.
set header {}
set pins {}
set die_points {}
set def_units ""
set channel [open $def]
while {[gets $channel line] >= 0} {
  if {[llength $pins] > 0} {
    lappend pins $line
    if {[regexp {^\s*END\s+PINS\s*$} $line]} {
      break
    }
  } elseif {[regexp {^\s*PINS\s+\d+\s*;} $line]} {
    lappend pins $line
  } elseif {[regexp {^\s*(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN)\s} $line]} {
    lappend header $line
  } elseif {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> def_units]} {
    lappend header $line
  } elseif {[regexp {^\s*DIEAREA\s} $line]} {
    if {![regexp {^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);\s*$} $line -> corners]} {
      close $channel
      cannot_run "DIEAREA of $def not understood: $line"
    }
    foreach {x y} [regexp -all -inline {\-?\d+} $corners] {
      lappend die_points [list $x $y]
    }
    lappend header $line
  }
}
close $channel
if {$def_units eq "" || [llength $die_points] == 0 || ![regexp {^\s*END\s+PINS} [lindex $pins end]]} {
  cannot_run "$def lacks its UNITS, DIEAREA or PINS section"
}
file mkdir $work
set outline_def $work/outline_pins.def
set channel [open $outline_def w]
puts $channel [join [concat $header $pins [list "END DESIGN"]] \n]
close $channel

if {[catch {
  read_lef $tech_lef
  read_lef $view
  read_def $outline_def
} message]} {
  cannot_run "reading the technology, the view or the DEF: $message"
}
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# the stack ends at M7
set metals {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend metals [$layer getName]
  }
}
if {$metals ne {M1 M2 M3 M4 M5 M6 M7}} {
  cannot_run "$tech_lef routes on [join $metals {, }], M1 to M7 expected"
}

# outline: the bounding box and the notch corner, the one vertex inside it
set scale [expr {double($dbu) / $def_units}]
set die [$block getDieArea]
set notch {}
set vertices {}
foreach point $die_points {
  lassign [lmap value $point {expr {round($value * $scale)}}] x y
  lappend vertices [list $x $y]
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch [list $x $y]
  }
}
lassign $notch notch_x notch_y
if {[llength $vertices] != 6 || $notch eq "" || [list $notch_x [$die yMax]] ni $vertices \
  || [list [$die xMax] $notch_y] ni $vertices} {
  cannot_run "the DEF outline is not an L with its notch at the north-east: $die_points"
}
set l_boxes [list [list [$die xMin] [$die yMin] [$die xMax] $notch_y] \
  [list [$die xMin] $notch_y $notch_x [$die yMax]]]

proc in_notch {box} {
  lassign $box x1 y1 x2 y2
  expr {min($x2, [$::die xMax]) > max($x1, $::notch_x) && min($y2, [$::die yMax]) > max($y1, $::notch_y)}
}
proc in_box {box} {
  lassign $box x1 y1 x2 y2
  expr {$x1 >= [$::die xMin] && $y1 >= [$::die yMin] && $x2 <= [$::die xMax] && $y2 <= [$::die yMax]}
}
# master coordinates, moved onto the die for comparison
proc corners {box} {
  list [expr {[$box xMin] + [$::die xMin]}] [expr {[$box yMin] + [$::die yMin]}] \
    [expr {[$box xMax] + [$::die xMin]}] [expr {[$box yMax] + [$::die yMin]}]
}

# The LEF reader drops shapes on a layer that the technology lacks with no more than a
# warning, so the layers are taken from the text.
set channel [open $view]
set text [read $channel]
close $channel
set macros [lmap {whole name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} $text] {set name}]
set layers [lsort -unique [lmap {whole name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} $text] {set name}]]
set foreign [lmap layer $layers {expr {$layer in $metals ? [continue] : $layer}}]
set design [$block getName]
if {$macros ne [list $design]} {
  fail "the view holds the macros {$macros}, $design alone expected"
}
if {[llength $foreign] > 0} {
  fail "shapes on [join $foreign {, }], only M1 to M7 expected"
} else {
  pass "shapes on [join $layers {, }] only"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "no macro $design in the view"
  puts "lef view: FAIL, $failures failures"
  exit 1
}

# SIZE is the bounding box, since the technology has no OVERLAP layer for an L
set size [format "SIZE %s x %s, class %s" [um [$master getWidth]] [um [$master getHeight]] [$master getType]]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] || [$master getType] ne "BLOCK"} {
  fail "$size, BLOCK of [um [$die dx]] x [um [$die dy]] expected"
} else {
  pass "$size, the bounding box of the L with the notch from ([um $notch_x], [um $notch_y])"
}

# obstructions: routing layers, inside the L, the whole L blocked on each of M1 to M7
set misplaced {}
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set shape [corners $box]
  if {$layer ni $metals || ![in_box $shape] || [in_notch $shape]} {
    lappend misplaced "$layer [lmap value $shape {um $value}]"
  }
  dict lappend blocked $layer $shape
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] obstructions off M1 to M7 or outside the L, such as [join [lrange $misplaced 0 1] {; }]"
}
# area of the L that a layer's boxes leave open, on a grid of their edges
proc open_area {boxes} {
  set xs [list [$::die xMin] $::notch_x [$::die xMax]]
  set ys [list [$::die yMin] $::notch_y [$::die yMax]]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -integer -unique [lmap x $xs {expr {min(max($x, [$::die xMin]), [$::die xMax])}}]]
  set ys [lsort -integer -unique [lmap y $ys {expr {min(max($y, [$::die yMin]), [$::die yMax])}}]]
  set area 0.0
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      if {[in_notch [list $x1 $y1 $x2 $y2]]} {
        continue
      }
      set covered 0
      foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $::dbu / $::dbu}]
      }
    }
  }
  return $area
}
set holes {}
foreach layer $metals {
  if {![dict exists $blocked $layer]} {
    lappend holes "$layer has no obstruction"
  } elseif {[set area [open_area [dict get $blocked $layer]]] > 0} {
    lappend holes [format "%s leaves %.3f um2 of the L open" $layer $area]
  }
}
if {[llength $holes] > 0} {
  fail "obstructions do not cover the L: [join $holes {; }]"
}
if {[llength $misplaced] + [llength $holes] == 0} {
  pass "[llength [$master getObstructions]] obstructions cover the L on M1 to M7 and leave the notch free"
}

# pins: each port of the DEF with its direction, use and shapes
proc shapes {boxes} {
  lsort [lmap box $boxes {list [[$box getTechLayer] getName] {*}[corners $box]}]
}
set differ {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend differ "$name missing"
    continue
  }
  set lef_shapes [shapes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]
  set def_shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend def_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend differ "$name is [$mterm getIoType] [$mterm getSigType], [$bterm getIoType] [$bterm getSigType] in the DEF"
  } elseif {$lef_shapes ne [lsort $def_shapes]} {
    lappend differ "$name has shapes other than the DEF's"
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend differ "[$mterm getName] is not a port of the DEF"
  }
}
if {[llength $differ] > 0} {
  fail "[llength $differ] pins differ from the DEF, such as [join [lrange $differ 0 2] {; }]"
} else {
  pass "[llength [$master getMTerms]] pins as in the DEF, with their directions and shapes"
}

# notch ports in the neighbour's bit order, outward from the inner corner
set order(write) {}
set order(result) {}
set channel [open $pin_order]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {$number == 1 || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] edge signal first last
  if {[llength [split $line ,]] != 4 || $edge ni {write result} || $signal eq ""
    || !([string is digit -strict $first] && [string is digit -strict $last] || $first eq "" && $last eq "")} {
    cannot_run "$pin_order line $number not understood: $line"
  }
  if {$first eq ""} {
    lappend order($edge) $signal
    continue
  }
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend order($edge) "$signal\[$bit\]"
  }
}
close $channel
set side {}
foreach edge {write result} {
  set along($edge) {}
  foreach name $order($edge) {
    dict set side $name $edge
  }
}

# signal edges and layers of the floorplan; supply pins at the strap ends on the outline
proc on_edge {edge box} {
  lassign $box x1 y1 x2 y2
  set west [$::die xMin]
  set south [$::die yMin]
  set east [$::die xMax]
  set north [$::die yMax]
  switch $edge {
    write {expr {$x2 == $::notch_x && $y1 >= $::notch_y && $y2 <= $north}}
    result {expr {$y2 == $::notch_y && $x1 >= $::notch_x && $x2 <= $east}}
    west {expr {$x1 == $west}}
    south {expr {$y1 == $south}}
    outline {expr {$x1 == $west || $y1 == $south || $x2 == $east && $y2 <= $::notch_y
      || $y2 == $north && $x2 <= $::notch_x || [on_edge write $box] || [on_edge result $box]}}
  }
}
set layer_of {write M4 result M5 west M4 south M5 outline M7}
set misplaced {}
set supply_shapes 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set edge outline
  } elseif {[dict exists $side $name]} {
    set edge [dict get $side $name]
  } elseif {[string match op_* $name]} {
    set edge west
  } else {
    set edge south
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $boxes] == 0} {
    lappend misplaced "$name has no shape"
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set shape [corners $box]
    if {$layer ne [dict get $layer_of $edge] || ![in_box $shape] || [in_notch $shape] || ![on_edge $edge $shape]} {
      lappend misplaced "$name on $layer at ([um [lindex $shape 0]], [um [lindex $shape 1]]), $edge edge on [dict get $layer_of $edge] expected"
    }
    if {$edge eq "outline"} {
      incr supply_shapes
    }
    if {$edge in {write result} && ![dict exists $along($edge) $name]} {
      dict set along($edge) $name [lindex $shape [expr {$edge eq "write" ? 1 : 0}]]
    }
  }
  if {[$mterm getSigType] eq "POWER" && $name ne "VDD" || [$mterm getSigType] eq "GROUND" && $name ne "VSS"} {
    lappend misplaced "$name is a [$mterm getSigType] pin"
  }
}
foreach name {VDD VSS} use {POWER GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    lappend misplaced "no $use pin $name"
  }
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] pins off their edge or layer, such as [join [lrange $misplaced 0 1] {; }]"
} else {
  pass "signal pins on their edges and layers, $supply_shapes supply shapes on M7 at the outline"
}

foreach edge {write result} {
  set previous ""
  set wrong {}
  foreach name $order($edge) {
    if {![dict exists $along($edge) $name]} {
      lappend wrong "$name missing"
      continue
    }
    set place [dict get $along($edge) $name]
    if {$previous ne "" && $place <= [lindex $previous 1]} {
      lappend wrong "$name at [um $place] is not beyond [lindex $previous 0] at [um [lindex $previous 1]]"
    }
    set previous [list $name $place]
  }
  if {[llength $wrong] > 0} {
    fail "$edge pins out of order: [join [lrange $wrong 0 1] {; }]"
  } else {
    pass "[llength $order($edge)] $edge pins in the register file's bit order"
  }
}

if {$failures > 0} {
  puts "lef view: FAIL, $failures failures"
  exit 1
}
puts "lef view: PASS"
