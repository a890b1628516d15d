# This hook runs before the flow initializes the floorplan and hands it the outline through
# DIE_AREA and CORE_AREA. The die is the L polygon itself, which the floorplan, tapcell, pdngen
# and both placers take, so the notch needs no blockages.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist area, each plain flop counted at the size of the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# L at 50% utilization in a W x 2W/3 box, with 0.4 W x 0.45 H cut out at the north-east
set l_area [expr {2.0 * ($cell_area + $macro_area)}]
set width [expr {sqrt($l_area / ((1.0 - 0.4 * 0.45) * 2.0 / 3.0))}]
if {[info exists ::env(OUTLINE_WIDTH)] && $::env(OUTLINE_WIDTH) ne ""} {
  set width $::env(OUTLINE_WIDTH)
}

# x on 8 sites (also 9 M5 tracks), y on 2 rows
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set width [snap $width 0.432]
set height [snap [expr {$width * 2.0 / 3.0}] 0.54]
set notch_x [snap [expr {0.6 * $width}] 0.432]
set notch_y [snap [expr {0.55 * $height}] 0.54]

# The core keeps 1.08 um (four rows) off the die edge, so that the M5 straps end short of
# the M5 pins on the south and notch edges.
set margin 1.08
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set right [expr {$width - $margin}]
set top [expr {$height - $margin}]
set inner_x [expr {$notch_x - $margin}]
set inner_y [expr {$notch_y - $margin}]
set core [list $margin $margin $right $margin $right $inner_y $inner_x $inner_y $inner_x $top $margin $top]
set ::env(DIE_AREA) [lmap value $die {format %.3f $value}]
set ::env(CORE_AREA) [lmap value $core {format %.3f $value}]

set die_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "outline: W %.3f um, H %.3f um, notch corner (%.3f %.3f), L %.1f um2" \
  $width $height $notch_x $notch_y $die_area]
puts [format "outline: cells %.1f um2 with scan flops, macros %.1f um2, %.1f%% of the L" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $die_area}]]
