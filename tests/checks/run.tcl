# tclsh tests/checks/run.tcl PLACED.def [FOLDER], with the spoiled copies in FOLDER (build/checks)

set project [file normalize [file join [file dirname [info script]] .. ..]]
if {[llength $argv] < 1 || ![file exists [lindex $argv 0]]} {
  puts stderr "usage: tclsh tests/checks/run.tcl PLACED.def \[FOLDER\]"
  exit 2
}
set good [file normalize [lindex $argv 0]]
set folder [file normalize [expr {[llength $argv] > 1 ? [lindex $argv 1] : "$project/build/checks"}]]
file mkdir $folder

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# the die, the notch corner and one macro, from the DEF itself
set def [read_file $good]
regexp {DIEAREA\s+([^;]*);} $def -> corners
set numbers [regexp -all -inline {\-?\d+} $corners]
set width 0
set height 0
foreach {x y} $numbers {
  set width [expr {max($width, $x)}]
  set height [expr {max($height, $y)}]
}
foreach {x y} $numbers {
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
regexp {\n\s*- (\S+) fakeregfile_128x64 \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)} $def -> macro macro_x macro_y macro_orient
regexp {\n\s*(- (\S+) (INVx1_ASAP7_75t_\S+) \+ PLACED \( \d+ \d+ \) \S+)} $def -> original cell cell_master

# one spoiled copy a case: {name config text}
set cases {}

# a pin moved from the west edge to the east edge
regexp {(- op_valid \+ NET op_valid[^;]*\+ (?:FIXED|PLACED) \( )(\d+) (\d+)} $def whole head x y
set text [string map [list $whole "$head[expr {$width - $x}] $y"] $def]
lappend cases pin_on_wrong_edge {} $text

# two write pins swapped, against the order of doc/notch_pins.csv
regexp {(- wr_data\[0\] \+ NET [^;]*\+ (?:FIXED|PLACED) \( )(\d+ \d+)} $def first head_a place_a
regexp {(- wr_data\[1\] \+ NET [^;]*\+ (?:FIXED|PLACED) \( )(\d+ \d+)} $def second head_b place_b
set text [string map [list $first "$head_a$place_b" $second "$head_b$place_a"] $def]
lappend cases notch_pins_out_of_order {} $text

# a macro turned by 180 degrees
set text [string map [list "- $macro fakeregfile_128x64 + FIXED ( $macro_x $macro_y ) $macro_orient" \
  "- $macro fakeregfile_128x64 + FIXED ( $macro_x $macro_y ) S"] $def]
lappend cases macro_rotated {} $text

# a cell moved into the notch, and one into a macro's halo
set moved "- $cell $cell_master + PLACED ( [expr {$notch_x + 10000}] [expr {$notch_y + 10000}] ) N"
lappend cases cell_in_notch {} [string map [list $original $moved] $def]
set moved "- $cell $cell_master + PLACED ( [expr {$macro_x - 1000}] [expr {$macro_y + 5000}] ) N"
lappend cases cell_in_macro_halo {} [string map [list $original $moved] $def]

# a plain flop added
regexp {COMPONENTS (\d+) ;} $def -> count
set text [string map [list "COMPONENTS $count ;" "COMPONENTS [expr {$count + 1}] ;\n- extra_plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;"] $def]
lappend cases plain_flop {} $text

# the outline grown by a third, so utilization drops under 40%
set grown {}
foreach {x y} $numbers {
  append grown "( [expr {$x * 4 / 3}] [expr {$y * 4 / 3}] ) "
}
lappend cases outline_too_large {} [string map [list "DIEAREA $corners;" "DIEAREA $grown;"] $def]

# a routing layer above M7 in the settings
set config [read_file $project/flow/config.mk]
regsub -line {^(export MAX_ROUTING_LAYER\s*=\s*)\S+} $config {\1M8} bad_config
lappend cases routing_above_m7 $bad_config {}

# the placed DEF passes, every copy fails
proc check {def config {output_name ""}} {
  if {$output_name ne ""} {
    upvar $output_name output
  }
  set environment [list PLACED_DEF=$def]
  if {$config ne ""} {
    lappend environment FLOW_CONFIG=$config
  }
  set status [catch {exec env {*}$environment openroad -no_init -exit \
    $::project/scripts/check_floorplan.tcl 2>@1} output]
  set failures {}
  foreach line [split $output \n] {
    if {[string match FAIL* $line]} {
      lappend failures [string range $line 5 end]
    }
  }
  return [list [expr {$status != 0}] $failures]
}

set passed 0
set failed 0
lassign [check $good "" good_output] rejected lines
if {$rejected} {
  puts "FAIL placed DEF is rejected: [join $lines {; }]"
  incr failed
} else {
  puts "ok   placed DEF passes"
  incr passed
}

# the outline scaled, at its proportions, so that utilization lies one point outside the
# level's window (FLOORPLAN_UTILIZATION, or 40 to 60%) on either side
if {![regexp {utilization ([0-9.]+)% .*window ([0-9.]+) to ([0-9.]+)%} $good_output -> used low high]} {
  puts "FAIL no utilization and window in the check's output on the placed DEF"
  incr failed
} else {
  foreach {name target} [list utilization_under_window [expr {$low - 1.0}] \
                              utilization_over_window [expr {$high + 1.0}]] {
    set scale [expr {sqrt($used / $target)}]
    set scaled {}
    foreach {x y} $numbers {
      append scaled "( [expr {round($x * $scale)}] [expr {round($y * $scale)}] ) "
    }
    lappend cases $name {} [string map [list "DIEAREA $corners;" "DIEAREA $scaled;"] $def]
  }
}
foreach {name config text} $cases {
  set def_path $good
  set config_path ""
  if {$text ne ""} {
    set def_path $folder/$name.def
    write_file $def_path $text
  }
  if {$config ne ""} {
    set config_path $folder/$name.mk
    write_file $config_path $config
  }
  lassign [check $def_path $config_path] rejected lines
  if {[string match utilization_* $name] && [lsearch -glob $lines "utilization *"] < 0} {
    puts "FAIL $name is not rejected for its utilization: [join $lines {; }]"
    incr failed
  } elseif {$rejected} {
    puts "ok   $name is rejected: [join $lines {; }]"
    incr passed
  } else {
    puts "FAIL $name passes the check"
    incr failed
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
