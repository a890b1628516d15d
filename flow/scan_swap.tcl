# plain flops become scan flops of the same drive and Vt, with SE on scan_en and SI tied low
# until the chains are stitched after global placement

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 911 "scan swap: the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# DFFHQN has no scan twin with the same pins, so each flop is rebuilt under its own name
set swapped 0
set buses {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "scan swap: no scan flop SDFHx${drive}_$suffix for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  dict lappend buses [regsub {\\?\[\d+\\?\]([^\[]*)$} $name {\1}] [$scan findITerm SI]
  incr swapped
}

# SI tie-lows, one for up to 32 flops of the same register. Global placement then sees a few
# hundred ties instead of one per flop, and no tie net pulls unrelated flops together.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_master [$db findMaster $tie_cell]
set ties 0
dict for {bus pins} $buses {
  for {set first 0} {$first < [llength $pins]} {incr first 32} {
    set net [odb::dbNet_create $block scan_in_tie_$ties]
    set tie [odb::dbInst_create $block $tie_master scan_in_tie_$ties]
    [$tie findITerm $tie_port] connect $net
    foreach pin [lrange $pins $first [expr {$first + 31}]] {
      $pin connect $net
    }
    incr ties
  }
}

# Clock gates that synthesis puts in for register enables come with their test enable tied
# low. Each is moved onto scan_en, so that the registers behind it shift in test.
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $enable_net} {
    continue
  }
  set driven_by_tie 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set driven_by_tie 1
    }
  }
  if {!$driven_by_tie} {
    utl::error FLW 914 "scan swap: clock gate [$inst getName] has its test enable on [$net getName]"
  }
  $test_enable disconnect
  $test_enable connect $enable_net
  incr gated
}
puts "scan swap: $gated clock gates moved onto scan_en"

# no plain flop may remain
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "scan swap: $swapped flops now scan flops, $ties tie-lows on SI, [llength $plain] plain flops left"
if {[llength $plain] > 0} {
  utl::error FLW 913 "scan swap: plain flops remain, such as [lrange $plain 0 4]"
}
