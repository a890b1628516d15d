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

# One cluster against the inner corner, AB banks north of it beside the operand write edge and
# CD banks south of it toward the result edge. The pins are on one long side only. Two
# back-to-back pairs (R0 then MY) face each other across one channel that takes about 420 pins,
# and the outer pin sides face the lanes and the write path. The backs of a pair stand 4 um
# apart, so their halos meet and no short untapped rows are left.
set halo 2.0
set back_gap [expr {2 * $halo}]
set channel 20.0
set write_strip 14.0
set row_gap 6.48

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# x on 0.432 um (sites and M5 tracks), y on 2.16 um (rows and M4 tracks, so the pins are on track)
set x3 [snap_down [expr {$notch_x - $write_strip - $macro_width}] 0.432]
set x2 [snap_down [expr {$x3 - $back_gap - $macro_width}] 0.432]
set x1 [snap_down [expr {$x2 - $channel - $macro_width}] 0.432]
set x0 [snap_down [expr {$x1 - $back_gap - $macro_width}] 0.432]
set columns [list [list $x0 R0] [list $x1 MY] [list $x2 R0] [list $x3 MY]]
set row_y(ab) [snap_up [expr {$notch_y + $row_gap / 2}] 2.16]
set row_y(cd) [snap_down [expr {$notch_y - $row_gap / 2 - $macro_height}] 2.16]

foreach kind {ab cd} {
  foreach name $banks($kind) column $columns {
    lassign $column x orientation
    place_macro -macro_name $name -location [list $x $row_y($kind)] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %s %s at (%.3f %.3f)" $name $orientation \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
