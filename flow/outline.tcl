# inner corner of the L, in um: the one die vertex off the bounding box
proc notch_corner {block} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  utl::error FLW 900 "the die is not an L, no notch corner found"
}
