# The router takes the area outside the L for an obstruction, and each notch pin, which must
# end on the notch edge for the parent to reach it, then touches it: a short and an
# end-of-line spacing fault for each of the 538 pins. For detailed routing each notch pin is
# cut back from the edge by the wide-metal spacing (0.072 um), so that the router keeps every
# wire that spacing off the notch edge and the pins clear of it, and the pins get their full
# length back once routing is done (detail_route_post.tcl).
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [notch_corner $block] notch_x notch_y
set notch_x [expr {round($notch_x * $dbu)}]
set notch_y [expr {round($notch_y * $dbu)}]
set cut [expr {round(0.072 * $dbu)}]

set ::route_notch_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} {
      continue
    }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $shape x_min y_min x_max y_max
    if {[$layer getName] eq "M4" && $x_max == $notch_x && $y_min >= $notch_y} {
      set short [list $x_min $y_min [expr {$x_max - $cut}] $y_max]
    } elseif {[$layer getName] eq "M5" && $y_max == $notch_y && $x_min >= $notch_x} {
      set short [list $x_min $y_min $x_max [expr {$y_max - $cut}]]
    } else {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$short
    $bpin setPlacementStatus $status
    lappend ::route_notch_pins [list $bterm $layer $shape $status]
  }
}
puts "detail route: [llength $::route_notch_pins] notch pins cut back by [expr {double($cut) / $dbu}] um"
