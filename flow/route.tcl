set block [ord::get_db_block]
set tech [ord::get_db_tech]

# M5 and V4 are blocked over the register file pins, which lie on M4 at the edge of the macro.
# Where a pin sits on an M5 track, the router otherwise drops a via onto it, whose M4
# enclosure runs into the macro's supply stripes beside the pin. Each pin is then reached
# on M4 from outside the macro.
set margin [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
set blocked 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x_min Inf
  set x_max -Inf
  set y_min Inf
  set y_max -Inf
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  if {$x_min == Inf} {
    continue
  }
  foreach layer {M5 V4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x_min - $margin}] \
      [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]
  }
  incr blocked
}
puts "route: M5 and V4 blocked over the pins of $blocked macros"

# Over the macros M6 is the only free horizontal layer, and with the platform's 25% reserve
# on it the gcells beside the macro pin edges were over capacity. The reserve is dropped on
# M6, where the router still found free tracks, and cut to 20% on M2, where two edges were
# over too.
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M2 0.20
