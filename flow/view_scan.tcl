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

set chains {}
set seen [dict create]
set inverters 0
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set inverted 0
  set members {}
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
    set inverted [expr {($inverted + $inversions) % 2}]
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
    lappend members [$inst getName]
    set inverted [expr {1 - $inverted}]
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains [list $index $members $inverted]
}

# every scan flop in exactly one chain, lengths within 10% of each other
if {[dict size $seen] != $flops} {
  lappend failures "the chains hold [dict size $seen] of $flops scan flops"
}
set lengths [lmap chain $chains {llength [lindex $chain 1]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest} {
  lappend failures "chain lengths run from $shortest to $longest"
}

# Every flop inverts, so flop K from scan_in holds the shifted-in bit inverted K times. That
# holds only while no inverter lies between two flops of a chain, which is checked here.
if {$inverters > 0} {
  lappend failures "$inverters inverters lie on the chains, which the description cannot show"
}
set channel [open $::env(VIEW_OUT)/$design.scan w]
puts $channel "# chain INDEX, its ports, its length and parity (1: scan_out gives the bit inverted), then its flops from scan_in on"
foreach chain $chains {
  lassign $chain index members parity
  puts $channel "chain $index scan_in\[$index\] scan_out\[$index\] length [llength $members] parity $parity"
  foreach member $members {
    puts $channel [string map {\\ {}} $member]
  }
}
close $channel
puts "scan view: [llength $chains] chains of $shortest to $longest flops, [dict size $seen] of $flops scan flops"

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "scan view: $failure"
  }
  utl::error FLW 981 "scan view: [llength $failures] failures"
}
