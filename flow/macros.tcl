set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] outline.tcl]
lassign [notch_corner $block] notch_x notch_y

# banks by master, in name order
set macro_master fakeregfile_128x64
set banks(ab) {}
set banks(cd) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {[string match *bank_ab* [$inst getName]]} {
    lappend banks(ab) [$inst getName]
  } elseif {[string match *bank_cd* [$inst getName]]} {
    lappend banks(cd) [$inst getName]
  } else {
    utl::error FLW 921 "macros: [$inst getName] is neither an AB nor a CD bank"
  }
}
foreach kind {ab cd} {
  if {[llength $banks($kind)] != 4} {
    utl::error FLW 922 "macros: [llength $banks($kind)] [string toupper $kind] banks, 4 expected"
  }
  set banks($kind) [lsort -dictionary $banks($kind)]
}

set master [$db findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# The AB banks stand in one row against the north edge of the west arm, beside the operand
# write edge, and the CD banks in one row in the east arm just under the result edge. Each
# row is then within about 40 um of an outline edge where the chip grid feeds the M7 straps,
# and the inner corner between the rows takes the lanes. The pins are on one long side only:
# two back-to-back pairs (R0 then MY) face each other across one channel, and the outer pin
# sides face the lanes. The backs of a pair stand 4 um apart, so their halos meet and no
# short untapped rows are left.
set halo 2.0
set back_gap [expr {2 * $halo}]
set channel 20.0
set write_strip 14.0
set edge_gap 4.32
set result_strip 8.64
set corner_gap 6.0

# A level may set the CD row's gap from the notch corner and its channel (MACRO_CD_CORNER_GAP,
# MACRO_CD_CHANNEL, in um); release 1.3's row, 6 and 20 um, needs 71.1 um of east arm with
# the fourth bank's halo and the core margin. The reason for a level's values stands in
# its settings file.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set cd_corner_gap [setting MACRO_CD_CORNER_GAP $corner_gap]
set cd_channel [setting MACRO_CD_CHANNEL $channel]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

set die [$block getDieArea]
set height [expr {double([$die yMax]) / $dbu}]

# x on 0.432 um (sites and M5 tracks), y on 2.16 um (rows and M4 tracks, so the pins are on track)
set x3 [snap_down [expr {$notch_x - $write_strip - $macro_width}] 0.432]
set x2 [snap_down [expr {$x3 - $back_gap - $macro_width}] 0.432]
set x1 [snap_down [expr {$x2 - $channel - $macro_width}] 0.432]
set x0 [snap_down [expr {$x1 - $back_gap - $macro_width}] 0.432]
set columns(ab) [list [list $x0 R0] [list $x1 MY] [list $x2 R0] [list $x3 MY]]
set row_y(ab) [snap_down [expr {$height - $edge_gap - $macro_height}] 2.16]

set x0 [snap_up [expr {$notch_x + $cd_corner_gap}] 0.432]
set x1 [snap_up [expr {$x0 + $macro_width + $back_gap}] 0.432]
set x2 [snap_up [expr {$x1 + $macro_width + $cd_channel}] 0.432]
set x3 [snap_up [expr {$x2 + $macro_width + $back_gap}] 0.432]
set columns(cd) [list [list $x0 R0] [list $x1 MY] [list $x2 R0] [list $x3 MY]]
set row_y(cd) [snap_down [expr {$notch_y - $result_strip - $macro_height}] 2.16]

# the fourth CD bank and its halo stay inside the core, which keeps 1.08 um off the die edge
set east_room [expr {double([$die xMax]) / $dbu - 1.08 - ($x3 + $macro_width + $halo)}]
if {$east_room < -1e-6} {
  utl::error FLW 923 [format "macros: the CD row ends %.3f um past the core's east edge" [expr {-$east_room}]]
}
puts [format "macros: CD row from %.3f um east of the notch corner, channel %.3f um, %.3f um to the core's east edge beyond the last halo" \
  [expr {$x0 - $notch_x}] [expr {$x2 - $x1 - $macro_width}] $east_room]

foreach kind {ab cd} {
  foreach name $banks($kind) column $columns($kind) {
    lassign $column x orientation
    place_macro -macro_name $name -location [list $x $row_y($kind)] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %s %s at (%.3f %.3f)" $name $orientation \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
