source [file join [file dirname [info script]] view_load.tcl]

# The chains are traced in the final netlist, from each scan_in port through buffers,
# inverters and flops (SI in, QN out) to the scan_out port of the same index.
set block [ord::get_db_block]
set failures {}

proc is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# next stops after a net, {pin inversions} for each scan flop SI or scan output that the net
# reaches through repeaters
proc next_stop {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list $port $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $inversions]
      } elseif {[is_repeater $master]} {
        set invert [string match *INV* [$master getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inversions + $invert}]]
          }
        }
      }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr flops
  }
}

# A flop holds the bit on its SI and gives it out inverted on QN, so the polarity of a flop's
# bit against scan_in counts the QN of every flop before it and every inverter on the way.
set chains {}
set seen [dict create]
set inverters 0
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set polarity 0
  set members {}
  set polarities {}
  set net [$port getNet]
  while {1} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      set names [lmap stop $stops {
        set pin [lindex $stop 0]
        expr {[string match *dbBTerm* $pin] ? [$pin getName] : "[[$pin getInst] getName]/SI"}
      }]
      lappend failures "chain $index reaches [llength $stops] scan inputs from [$net getName]\
        after [llength $members] flops: [lrange $names 0 3]"
      break
    }
    lassign [lindex $stops 0] pin inversions
    set polarity [expr {($polarity + $inversions) % 2}]
    incr inverters $inversions
    if {[string match *dbBTerm* $pin]} {
      if {[$pin getName] ne "scan_out\[$index\]"} {
        lappend failures "chain $index ends on [$pin getName]"
      }
      break
    }
    set inst [$pin getInst]
    if {[dict exists $seen [$inst getName]]} {
      lappend failures "[$inst getName] is in chain [dict get $seen [$inst getName]] and chain $index"
      break
    }
    dict set seen [$inst getName] $index
    lappend members [string map {\\ {}} [$inst getName]]
    lappend polarities $polarity
    set polarity [expr {1 - $polarity}]
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains [list $index $members $polarities $polarity]
}

# every scan flop in exactly one chain, lengths within 10% of each other
if {[llength $chains] == 0} {
  utl::error FLW 980 "scan view: the block has no scan_in\[0\] port"
}
if {[dict size $seen] != $flops} {
  lappend failures "the chains hold [dict size $seen] of $flops scan flops"
}
set lengths [lmap chain $chains {llength [lindex $chain 1]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
  lappend failures "chain lengths run from $shortest to $longest"
}

# Timing repair may drive a scan input from an inverted copy of a QN net that it has buffered
# with inverters. The polarities above count every such inverter, and the shift simulation
# checks them against the netlist.
puts "scan view: $inverters inverters lie on the chains, counted in the polarities"

set target $::env(VIEW_OUT)/$design.scan
file delete $target
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "scan view: $failure"
  }
  utl::error FLW 981 "scan view: [llength $failures] failures"
}

# shift clock from the shift constraints
set shift_sdc [regsub {\.func\.sdc$} $::env(VIEW_SDC) .shift.sdc]
if {$shift_sdc eq $::env(VIEW_SDC) || ![file exists $shift_sdc]} {
  utl::error FLW 982 "scan view: no shift constraints beside $::env(VIEW_SDC)"
}
read_sdc $shift_sdc
set clock [get_clocks clk]
set period [expr {[$clock period] * 1e9}]
lassign [$clock waveform] rise fall
set high [expr {($fall - $rise) * 1e9}]

# The shift constraints give scan_in and scan_out half a period against the rising edge, so a
# test cycle starts at the falling edge. Inputs change there, and scan_out is strobed before
# the rising edge, after the previous shift has settled.
set edge [expr {$period - $high}]
set strobe [expr {0.4 * $period}]
proc ns {value} {
  return "'[format %g $value]ns'"
}

# ports
set inputs {}
set outputs {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$port getIoType] eq "OUTPUT"} {
    lappend outputs [$port getName]
  } else {
    lappend inputs [$port getName]
  }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]
proc group {names} {
  set lines {}
  for {set first 0} {$first < [llength $names]} {incr first 6} {
    lappend lines [join [lmap name [lrange $names $first [expr {$first + 5}]] {string cat \" $name \"}] " + "]
  }
  return [join $lines " +\n    "]
}
set scan_ins [lmap chain $chains {string cat "scan_in\[" [lindex $chain 0] "\]"}]
set scan_outs [lmap chain $chains {string cat "scan_out\[" [lindex $chain 0] "\]"}]
set parameters [string repeat # [llength $chains]]

set channel [open $target w]
puts $channel "STIL 1.0;

Header {
  Title \"$design scan chains\";
}

Signals {"
foreach name $inputs {
  puts $channel [expr {$name in $scan_ins ? "  \"$name\" In { ScanIn; }" : "  \"$name\" In;"}]
}
foreach name $outputs {
  puts $channel [expr {$name in $scan_outs ? "  \"$name\" Out { ScanOut; }" : "  \"$name\" Out;"}]
}
puts $channel "}

SignalGroups {
  \"_pi\" = '[group $inputs]';
  \"_po\" = '[group $outputs]';
  \"_si\" = '[group $scan_ins]' { ScanIn; }
  \"_so\" = '[group $scan_outs]' { ScanOut; }
}

ScanStructures {"
foreach chain $chains {
  lassign $chain index members polarities polarity
  puts $channel "  ScanChain \"chain$index\" {
    ScanLength [llength $members];
    ScanIn \"scan_in\[$index\]\";
    ScanOut \"scan_out\[$index\]\";
    ScanInversion $polarity;
    ScanEnable \"scan_en\";
    ScanMasterClock \"clk\";
    ScanCells"
  set previous 0
  foreach member $members cell_polarity $polarities {
    puts $channel "      [expr {$cell_polarity != $previous ? "! " : ""}]\"$member\""
    set previous $cell_polarity
  }
  puts $channel "      ;\n  }"
}

# timing and test settings
puts $channel "}

Timing {
  WaveformTable \"scan\" {
    Period [ns $period];
    Waveforms {
      \"_pi\" { 01 { '0ns' D/U; } }
      \"_po\" { LHX { '0ns' X; [ns $strobe] L/H/X; } }
      \"clk\" { P { '0ns' D; [ns $edge] U; } }
    }
  }
}

Procedures {
  \"load_unload\" {
    W \"scan\";
    C {
      \"test_mode\" = 1;
      \"scan_en\" = 1;
      \"clk\" = 0;
    }
    Shift {
      V { \"_si\" = $parameters; \"_so\" = $parameters; \"clk\" = P; }
    }
  }
  \"capture\" {
    W \"scan\";
    C {
      \"test_mode\" = 1;
      \"scan_en\" = 0;
      \"clk\" = 0;
    }
    V { \"clk\" = P; }
  }
}

MacroDefs {
  \"test_setup\" {
    Ann {* test_mode is held at 1 through the whole test: the test clock mux then clocks the ring domain from clk *}
    W \"scan\";
    V {
      \"test_mode\" = 1;
      \"scan_en\" = 0;
      \"clk\" = 0;
    }
  }
}"
close $channel
puts "scan view: [llength $chains] chains of $shortest to $longest flops, [dict size $seen] of $flops scan flops,\
  shift on clk at [format %g $period] ns"
