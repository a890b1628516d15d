source [file join [file dirname [info script]] view_load.tcl]
source [file join [file dirname [info script]] outline.tcl]

set lef $::env(VIEW_OUT)/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# The abstract writer blocks each layer over the whole bounding box, which would also close
# the notch and the notch pins to the parent's router. Each such obstruction is cut to the L.
# The technology has no OVERLAP layer, so SIZE stays the bounding box.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
lassign [notch_corner $block] notch_x notch_y

set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set cut 0
set kept {}
foreach line $lines {
  if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x y]
      && $x == $width && $y == $height} {
    lappend kept "${indent}RECT 0 0 $width $notch_y ;"
    lappend kept "${indent}RECT 0 $notch_y $notch_x $height ;"
    incr cut
  } else {
    lappend kept $line
  }
}
if {$cut == 0} {
  utl::error FLW 991 "lef view: no obstruction over the bounding box to cut to the L"
}
set channel [open $lef w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "lef view: $cut obstructions cut to the L"
