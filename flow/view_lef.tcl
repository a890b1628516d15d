source [file join [file dirname [info script]] view_load.tcl]
source [file join [file dirname [info script]] outline.tcl]

set lef $::env(VIEW_OUT)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# The kit's technology LEF has its OVERLAP layer commented out, so the L cannot be given as an
# overlap outline and SIZE stays the bounding box. The writer blocks every occupied layer over
# the whole box, which would also close the notch and the notch pins to the parent's router,
# so the obstructions are cut to the L and kept on the routing layers only.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [notch_corner $block] notch_x notch_y
set notch_x [expr {round($notch_x * $dbu)}]
set notch_y [expr {round($notch_y * $dbu)}]
set l_boxes [list \
  [list [$die xMin] [$die yMin] [$die xMax] $notch_y] \
  [list [$die xMin] $notch_y $notch_x [$die yMax]]]
set metals [lmap layer [$tech getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]

set channel [open $lef]
set lines [split [read $channel] \n]
close $channel

# the writer's own header comment goes, since the view must not name the tool
set start 0
while {[string match "#*" [string trimleft [lindex $lines $start]]]} {
  incr start
}

set kept {}
set section ""
set layer ""
set dropped {}
set cut 0
foreach line [lrange $lines $start end] {
  if {$section eq "" && [regexp {^\s*OBS\s*$} $line]} {
    set section OBS
  } elseif {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer ni $metals} {
      lappend dropped $layer
      continue
    }
  } elseif {$section eq "OBS" && $layer ni $metals} {
    continue
  } elseif {$section eq "OBS"} {
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
      utl::error FLW 992 "lef view: obstruction on $layer not understood: [string trim $line]"
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    foreach part $l_boxes {
      set low_x [expr {max([lindex $box 0], [lindex $part 0])}]
      set low_y [expr {max([lindex $box 1], [lindex $part 1])}]
      set high_x [expr {min([lindex $box 2], [lindex $part 2])}]
      set high_y [expr {min([lindex $box 3], [lindex $part 3])}]
      if {$high_x > $low_x && $high_y > $low_y} {
        lappend kept [format "%sRECT %s %s %s %s ;" $indent {*}[lmap value [list $low_x $low_y $high_x $high_y] {
          expr {$value % $dbu ? double($value) / $dbu : $value / $dbu}
        }]]
      }
    }
    incr cut
    continue
  }
  lappend kept $line
}
if {$cut == 0} {
  utl::error FLW 991 "lef view: no obstruction to cut to the L"
}

set channel [open $lef w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "lef view: $cut obstructions cut to the L on [llength $metals] routing layers,\
  [llength $dropped] other layers left out ([join $dropped {, }])"
