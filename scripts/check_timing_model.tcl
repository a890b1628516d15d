proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc cannot_run {message} {
  puts "timing model: cannot run: $message"
  puts "timing model: FAIL"
  exit 2
}

set role [setting MODEL_ROLE]
set corner [setting MODEL_CORNER]
set sdc [setting MODEL_SDC]
if {$role ni {block model} || $corner ni {ss ff}} {
  cannot_run "MODEL_ROLE must be block or model and MODEL_CORNER ss or ff, not '$role' and '$corner'"
}
if {![regexp {\.(\w+)\.sdc$} $sdc -> mode] || ![file exists $sdc]} {
  cannot_run "no constraints '$sdc' named DESIGN.MODE.sdc (MODEL_SDC)"
}
set tag [string toupper $corner]
set label "$mode $tag"

# Copy of the constraints without the lines that match the pattern. Both
# sessions drop set_driving_cell, as the view was written without it.
proc constraints {source target pattern} {
  set channel [open $source]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lmap line $lines {expr {[regexp $pattern $line] ? [continue] : $line}}]
  set channel [open $target w]
  puts $channel [join $kept \n]
  close $channel
  return [expr {[llength $lines] - [llength $kept]}]
}

# {port {direction setup hold}} of every port but the clocks, in ps, with
# "none" where no path is constrained. A port held by set_case_analysis keeps
# its input delay but has no path, and its slack is not reported.
proc port_slacks {} {
  set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clocks} {
      set entry [list [get_property $port direction] none none]
      if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] eq "X"} {
        set entry [list [lindex $entry 0] [finite [get_property $port slack_max]] [finite [get_property $port slack_min]]]
      }
      dict set found $name $entry
    }
  }
  return $found
}
proc finite {slack} {
  expr {abs($slack) > 1e20 ? "none" : $slack}
}

# {port ...} of the inputs that reach an output through logic alone
proc feedthroughs {} {
  set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set found {}
  foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $start is_port] && [get_full_name $start] ni $clocks} {
      lappend found [get_full_name $start]
    }
  }
  return [lsort -unique $found]
}

if {$role eq "block"} {
  set platform [setting MODEL_PLATFORM build/platform/asap7_m7]
  set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_${tag}_nldm_2*]]
  set netlist [setting MODEL_NETLIST]
  set spef [setting MODEL_SPEF]
  set out [setting MODEL_OUT]
  foreach file [list $netlist $spef] {
    if {$file eq "" || ![file exists $file]} {
      cannot_run "no file '$file' (MODEL_NETLIST, MODEL_SPEF)"
    }
  }
  if {[llength $libraries] == 0 || $out eq ""} {
    cannot_run "no $tag Liberty in $platform or no MODEL_OUT"
  }
  file mkdir [file dirname $out]
  set filtered [file rootname $out].sdc
  if {[constraints $sdc $filtered {^\s*set_driving_cell\M}] == 0} {
    cannot_run "$sdc has no set_driving_cell to leave out"
  }

  # the kit's Liberty and LEF repeat these warnings on every read
  foreach {tool id} {STA 1111 STA 1140 STA 1212 ORD 2056} {
    suppress_message $tool $id
  }

  # the routed netlist with its parasitics, one corner
  if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    foreach library $libraries {
      read_liberty $library
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_verilog $netlist
    link_design sangli_mma
    read_spef $spef
  } message]} {
    cannot_run $message
  }

  # scan_en stays held in func, as in the view
  unset -nocomplain ::env(FLOW_SCAN_FREE)
  set ::clock_tree_built 1
  if {[catch {
    read_sdc $filtered
    set_propagated_clock [all_clocks]
  } message]} {
    cannot_run $message
  }

  # The kit's clock gate has a falling arc only under its enable condition, so
  # once scan_en holds a gate's test enable at 1 the timer drops the rising
  # edge of every register behind it. Such enables are left free, which passes
  # both edges as the gate does.
  set enables [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  set enables [lmap pin $enables {expr {[sta::pin_sim_logic_value $pin] eq "1" ? $pin : [continue]}}]
  if {[llength $enables]} {
    set_logic_dc $enables
  }

  set channel [open $out.part w]
  puts $channel "# $label, $netlist, $spef, [llength $enables] clock gate test enables left free"
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts $channel [format "reference %s %s %.3f %.3f" [lindex [split $key ,] 0] [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  dict for {port entry} [port_slacks] {
    puts $channel "port $port $entry"
  }
  puts $channel "feedthrough [feedthroughs]"
  puts $channel end
  close $channel
  file rename -force $out.part $out
  puts "timing model: $label block timed into $out"
  exit 0
}

# model: the view in a top of its own
set view [setting MODEL_LIB]
set measured [setting MODEL_BLOCK]
set work [setting MODEL_WORK]
set optimism [setting MODEL_OPTIMISM 2]
set pessimism [setting MODEL_PESSIMISM 25]
foreach file [list $view $measured] {
  if {$file eq "" || ![file exists $file]} {
    cannot_run "no file '$file' (MODEL_LIB, MODEL_BLOCK)"
  }
}
file mkdir $work
set channel [open $view]
set text [read $channel]
close $channel
set expected sangli_mma_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner
if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> name] || $name ne $expected} {
  cannot_run "$view holds library '[expr {[info exists name] ? $name : ""}]', not $expected"
}

# top with one instance of the block, buses rebuilt from the pin names
set ports {}
foreach {- name direction} [regexp -all -inline {\mpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
  set high [expr {$index eq "" ? -1 : $index}]
  if {[dict exists $ports $base]} {
    set high [expr {max($high, [lindex [dict get $ports $base] 1])}]
  }
  dict set ports $base [list $direction $high]
}
if {![dict exists $ports clk]} {
  cannot_run "$view has no pin clk"
}
set channel [open $work/top.v w]
puts $channel "module sangli_mma_top ([join [dict keys $ports] {, }]);"
dict for {base entry} $ports {
  lassign $entry direction high
  puts $channel "  $direction [expr {$high >= 0 ? "\[$high:0\] " : ""}]$base;"
}
puts $channel "  sangli_mma block ([join [lmap base [dict keys $ports] {string cat . $base ( $base )}] {, }]);"
puts $channel "endmodule"
close $channel

# The view's setup and hold arcs carry the block's derates and its
# clock-to-output arcs carry none, so the top keeps the mode's derates, which
# act on delays only. Its clocks are propagated, since on an ideal clock the
# timer takes the view's clock tree arcs off every path.
set filtered $work/top.sdc
constraints $sdc $filtered {^\s*set_driving_cell\M}
unset -nocomplain ::env(FLOW_SCAN_FREE)

# the register file's derate names a cell that only the block holds
suppress_msg 354
if {[catch {
  read_liberty $view
  read_verilog $work/top.v
  link_design sangli_mma_top
  read_sdc $filtered
  set_propagated_clock [all_clocks]
} message]} {
  cannot_run $message
}
set model [port_slacks]
set model_feedthroughs [feedthroughs]

# clock of each port's worst path in the top
set port_clocks {}
foreach port [dict keys $model] {
  set side [expr {[lindex [dict get $model $port] 0] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set clock none
    foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay] {
      set clock [get_full_name [get_property $path [expr {$side eq "-from" ? "startpoint_clock" : "endpoint_clock"}]]]
    }
    dict set port_clocks $port $delay $clock
  }
}

# block results
set reference {}
set block {}
set block_feedthroughs none
set complete 0
set channel [open $measured]
foreach line [split [read $channel] \n] {
  switch -regexp -matchvar words -- $line {
    {^#|^$} {}
    {^reference (\S+) \S+ (\S+) (\S+)$} {
      dict set reference [lindex $words 1] [lrange $words 2 3]
    }
    {^port (\S+) (input|output) (\S+) (\S+)$} {
      dict set block [lindex $words 1] [lrange $words 2 end]
    }
    {^feedthrough(.*)$} {
      set block_feedthroughs [string trim [lindex $words 1]]
    }
    {^end$} {
      set complete 1
    }
    default {
      cannot_run "$measured: line not understood: $line"
    }
  }
}
close $channel
if {!$complete || ![dict size $block] || $block_feedthroughs eq "none"} {
  cannot_run "$measured is incomplete"
}

# The block counts port delays from its reference register's clock, the top
# from the clock at the pin, so the model's slack is moved by that arrival
# (late for setup, early for hold) before the two are compared.
proc moved {slack direction side clock} {
  global reference
  if {$slack eq "none" || ![dict exists $reference $clock]} {
    return $slack
  }
  lassign [dict get $reference $clock] early late
  set shift [expr {$side eq "setup" ? -$late : $early}]
  return [expr {$direction eq "input" ? $slack + $shift : $slack - $shift}]
}

# The resets are bounded by set_max_delay -ignore_clock_latency, which a setup
# arc can't hold, and have no reference register. They are shown, not judged.
proc group {port direction} {
  if {$port in {rst_n ring_rst_n}} {
    return reset
  }
  regexp {^([a-z]+)} $port -> prefix
  return "$prefix [expr {$direction eq "input" ? "in" : "out"}]"
}

set rows {}
set faults {}
set high 0.0
set low 0.0
if {$block_feedthroughs ne $model_feedthroughs} {
  lappend faults [list feedthroughs "'$block_feedthroughs' in the block, '$model_feedthroughs' in the model"]
}
foreach port [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
  if {![dict exists $block $port] || ![dict exists $model $port]} {
    lappend faults [list $port "is a port of only one of the two"]
    continue
  }
  set direction [lindex [dict get $block $port] 0]
  set group [group $port $direction]
  foreach side {setup hold} delay {max min} index {1 2} {
    set theirs [lindex [dict get $block $port] $index]
    set clock [dict get $port_clocks $port $delay]
    set ours [lindex [dict get $model $port] $index]
    if {$group ne "reset"} {
      set ours [moved $ours $direction $side $clock]
    }
    set key [list $group $side]
    if {![dict exists $rows $key]} {
      dict set rows $key {0 none none 0.0}
    }
    lassign [dict get $rows $key] count worst_block worst_model spread
    incr count
    if {$theirs ne "none" && ($worst_block eq "none" || $theirs < $worst_block)} {
      set worst_block $theirs
    }
    if {$ours ne "none" && ($worst_model eq "none" || $ours < $worst_model)} {
      set worst_model $ours
    }
    if {$theirs ne "none" && $ours ne "none"} {
      set difference [expr {$ours - $theirs}]
      if {abs($difference) > abs($spread)} {
        set spread $difference
      }
      if {$group ne "reset"} {
        if {$difference > $optimism || -$difference > $pessimism} {
          lappend faults [list $port [format "%s %.1f ps in the block, %.1f ps in the model" $side $theirs $ours]]
        }
        set high [expr {max($high, $difference)}]
        set low [expr {min($low, $difference)}]
      }
    } elseif {$theirs ne $ours && $group ne "reset"} {
      lappend faults [list $port "$side [expr {$theirs eq "none" ? "only in the model" : "only in the block"}]"]
    }
    dict set rows $key [list $count $worst_block $worst_model $spread]
  }
}

# table
proc number {value} {
  expr {$value eq "none" ? "-" : [format %.1f $value]}
}
puts "timing model: $label, view $view against $measured"
dict for {clock times} $reference {
  puts [format "reference %-9s early %.1f ps, late %.1f ps" $clock {*}$times]
}
puts [format "%-10s %5s  %9s %9s %7s  %9s %9s %7s" group ports "setup blk" model diff "hold blk" model diff]
foreach group [lsort -unique [lmap key [dict keys $rows] {lindex $key 0}]] {
  lassign [dict get $rows [list $group setup]] count setup_block setup_model setup_spread
  lassign [dict get $rows [list $group hold]] - hold_block hold_model hold_spread
  puts [format "%-10s %5d  %9s %9s %7s  %9s %9s %7s%s" $group $count \
    [number $setup_block] [number $setup_model] [format %+.1f $setup_spread] \
    [number $hold_block] [number $hold_model] [format %+.1f $hold_spread] \
    [expr {$group eq "reset" ? "  not judged" : ""}]]
}
puts "feedthroughs: [expr {$block_feedthroughs eq "" ? "none" : $block_feedthroughs}] in the block,\
  [expr {$model_feedthroughs eq "" ? "none" : $model_feedthroughs}] in the model"
foreach fault [lrange $faults 0 9] {
  puts "  [lindex $fault 0]: [lindex $fault 1]"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "timing model: %s %s, model slack %+.1f to %+.1f ps from the block's (limits %+.1f and %+.1f), faults: %d" \
  $label $verdict $low $high -$pessimism $optimism [llength $faults]]
exit [expr {[llength $faults] ? 1 : 0}]
