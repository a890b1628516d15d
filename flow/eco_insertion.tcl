# Clock insertion at the ports, set on the routed database before the hold ECO. The chip
# balances the block to each port group's mean clock insertion in the level's reference
# (INSERTION_REFERENCE, grade INSERTION_GRADE), and the port skew check holds each mean within
# 10 ps of it at SS and FF. The tree builder's insertion moves by tens of ps when the placement
# changes, so no setting fixes it ahead of the tree. Here each clock with a reference is moved
# both ways: its top buffers (the buffers from the clock's root, the port or the one gate that
# it feeds, down to the first that drives more than one load) may take another cell of
# INSERTION_SIZES, a faster or slower one, and the port may get a delay ahead of its loads, a
# chain of one to INSERTION_CHAIN buffers of INSERTION_CELLS. Cells of another threshold
# voltage change a stage's delay at SS about three times as much as at FF, and a chain about
# twice as much, so the two together set the means at both corners. The combination that
# brings the groups' means nearest their reference at both corners is taken. The means are
# the port skew check's own (scripts/port_skew.tcl), run on this database as extracted with
# the platform's rules; each change's delay is timed in this session.
#
# A clock whose groups all lie within INSERTION_BAND ps of the reference is left as it is, and
# the database too when no clock needs a change. A size that leaves a pin of the clock's top
# nets with a slew over INSERTION_SLEW ps at SS, and over its routed slew, is not taken. A
# clock whose best combination leaves a group more than INSERTION_LIMIT ps off stops the build.
set here [file dirname [info script]]
set platform $::env(ECO_PLATFORM)
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set band $::env(INSERTION_BAND)
set limit $::env(INSERTION_LIMIT)
set chain_most $::env(INSERTION_CHAIN)
set cells $::env(INSERTION_CELLS)
set sizes $::env(INSERTION_SIZES)
set slew_limit $::env(INSERTION_SLEW)
source [file join [file dirname [info script]] .. scripts port_groups.tcl]
set reference [read_insertion_reference $::env(INSERTION_REFERENCE) $::env(INSERTION_GRADE)]

source $platform/liberty_suppressions.tcl
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${tag}_nldm_*]] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $results/5_route.odb
set block [ord::get_db_block]

# functional mode, with scan_en held by the constraints, as the port skew check times it
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc constraints/sangli_mma.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $reports/5_insertion.spef
write_spef $spef
read_spef $spef

set lines {}
proc report {line} {
  global lines
  lappend lines $line
  puts "eco insertion: $line"
}

# Each group's clock and mean insertion per corner, {group {clock C ss MEAN ff MEAN}}, for the
# groups that the reference holds, as the port skew check gives them on this database: the
# check runs on a DEF and SPEF written here, in a session of its own, so the figures that the
# chains are chosen by are the check's own. (This session's delays at FF read about 5 ps later
# than the check's, whose session holds both corners; the references were measured by the check.)
proc measure {tag} {
  global reports platform spef reference here
  set def $reports/5_insertion_$tag.def
  write_def $def
  write_spef $spef
  set log $reports/5_insertion_$tag.log
  set status [catch {exec env DESIGN_DEF=$def SPEF=$spef PLATFORM_DIR=$platform WORK=$reports/5_insertion_$tag \
    INSERTION_REFERENCE=$::env(INSERTION_REFERENCE) INSERTION_GRADE=$::env(INSERTION_GRADE) \
    timeout 1800 openroad -exit -no_init [file join $here .. scripts port_skew.tcl] >$log 2>@1}]
  set means {}
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(PASS|FAIL) (SS|FF) (\w+) +(\S+) +\d+ registers} $line -> verdict corner group clock]} {
      if {[string first , $clock] >= 0} {
        utl::error FLW 945 "insertion: the $group group's registers are clocked by $clock"
      }
      dict set means $group clock $clock
    } elseif {[regexp {^(PASS|FAIL) (SS|FF) (\w+) +insertion mean ([0-9.]+) ps against} $line -> verdict corner group mean]} {
      dict set means $group [string tolower $corner] $mean
    } elseif {[regexp {^port skew: cannot run} $line]} {
      utl::error FLW 944 "insertion: the port skew check could not run, see $log"
    }
  }
  close $channel
  dict for {key was} $reference {
    lassign $key corner group
    if {![dict exists $means $group [string tolower $corner]] || ![dict exists $means $group clock]} {
      utl::error FLW 944 "insertion: the port skew check gave no $corner mean of the $group group, see $log (exit status $status)"
    }
  }
  return [dict filter $means script {group entry} {dict exists $entry ss}]
}

# largest distance from the reference of a clock's groups, with a shift per corner added
proc worst {means clock shift_ss shift_ff} {
  global reference
  set most 0.0
  dict for {group entry} $means {
    if {[dict get $entry clock] ne $clock} {
      continue
    }
    foreach corner {ss ff} shift [list $shift_ss $shift_ff] {
      set off [expr {[dict get $entry $corner] + $shift - [dict get $reference "[string toupper $corner] $group"]}]
      set most [expr {max($most, abs($off))}]
    }
  }
  return $most
}

proc show {means clock what} {
  global reference
  dict for {group entry} $means {
    if {[dict get $entry clock] ne $clock} {
      continue
    }
    set parts {}
    foreach corner {ss ff} {
      set was [dict get $reference "[string toupper $corner] $group"]
      lappend parts [format "%s %.1f ps (%+.1f)" [string toupper $corner] [dict get $entry $corner] \
        [expr {[dict get $entry $corner] - $was}]]
    }
    report "$clock $what: $group [join $parts {, }]"
  }
}

# A chain's delay is read as the capture clock delay of one path from the group's inputs to a
# register, as the port skew check reads a register's insertion. A path from another clock's
# register, or to one of another clock, would not do: the crossings are timed without clock
# latency.
proc probe_path {patterns clock} {
  set inputs [get_ports $patterns -filter "direction == input"]
  foreach path [find_timing_paths -from $inputs -corner ss -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    if {![$path is_output_delay] && ![$path is_unconstrained] && [get_name [$path target_clk]] eq $clock} {
      return [list $inputs [$path pin]]
    }
  }
  utl::error FLW 944 "insertion: no path from [lindex $patterns 0] ends at a register of $clock"
}
proc probe_delay {probe corner} {
  lassign $probe inputs pin
  set path [lindex [find_timing_paths -from $inputs -to $pin -corner $corner -path_delay max] 0]
  if {$path eq ""} {
    utl::error FLW 944 "insertion: the probe path to [get_full_name $pin] is gone"
  }
  return [expr {[$path target_clk_delay] * 1e12}]
}

# The chain goes between the clock port and every load of its net, at the port's first load.
proc insert_chain {clock masters tag} {
  global block
  set port_net [[$block findBTerm $clock] getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set feed $port_net
  set made {}
  set index 0
  foreach master $masters {
    set inst [odb::dbInst_create $block $master ${tag}_${clock}_$index]
    set net [odb::dbNet_create $block ${tag}_${clock}_net_$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend made $inst $net
    set feed $net
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  return [list $loads $made]
}

proc remove_chain {clock inserted} {
  global block
  lassign $inserted loads made
  set port_net [[$block findBTerm $clock] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach {inst net} $made {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# The clock's top buffers: from its root net (the port's, or the output of the one gate that
# the port feeds), each buffer that is its net's only load, down to the first whose net has
# more loads; at most INSERTION_TOP of them.
proc top_buffers {clock} {
  global block
  set net [[$block findBTerm $clock] getNet]
  set found {}
  while {[llength $found] < $::env(INSERTION_TOP)} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
      break
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {[llength $found] || [$net getName] ne [[[$block findBTerm $clock] getNet] getName]} {
      break
    }
    set net [[lindex $outputs 0] getNet]
  }
  return $found
}

# worst slew, ps (the constraints' unit, in which the property is given), over the pins of the nets into and out of the given buffers
proc top_slew {insts} {
  set most 0.0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
        continue
      }
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        foreach property {slew_max_rise slew_max_fall} {
          set slew [get_property $pin $property]
          if {$slew ne "" && $slew > $most} {
            set most $slew
          }
        }
      }
    }
  }
  return $most
}

# sizes, {inst master ...}; each swaps the instance's cell and returns the one it had (a buffer
# that the flow holds untouched, as a level's one clock buffer, keeps that hold)
proc swap_sizes {swaps} {
  set was {}
  foreach {inst master} $swaps {
    lappend was $inst [$inst getMaster]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set swapped [$inst swapMaster $master]
    $inst setDoNotTouch $held
    if {!$swapped} {
      utl::error FLW 949 "insertion: [$inst getName] cannot take the cell [$master getName]"
    }
  }
  return $was
}

proc describe {swaps chain} {
  set parts [lmap {inst master} $swaps {format "%s as %s" [$inst getName] [$master getName]}]
  if {[llength $chain]} {
    lappend parts "chain [join [lmap master $chain {$master getName}] +]"
  }
  return [expr {[llength $parts] ? [join $parts {, }] : "no change"}]
}

set means [measure routed]
set clocks [lsort -unique [lmap {group entry} $means {dict get $entry clock}]]
set masters {}
foreach cell $cells {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 946 "insertion: no cell $cell (INSERTION_CELLS)"
  }
  lappend masters $master
}
set size_masters {}
foreach cell $sizes {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 946 "insertion: no cell $cell (INSERTION_SIZES)"
  }
  lappend size_masters $master
}

# For each clock off by more than the band: the delay that each size of each top buffer and
# each cell alone at the port add, read on a register of the clock at both corners; then every
# combination of sizes and chain of up to INSERTION_CHAIN cells, ranked by the sum of its
# parts' delays, and the best few timed whole.
set chosen {}
foreach clock $clocks {
  show $means $clock "as routed"
  set before [worst $means $clock 0 0]
  if {$before <= $band} {
    report [format "%s: every group within %.1f ps of the reference (band %.1f ps), no change" $clock $before $band]
    continue
  }
  set group [lindex [dict keys [dict filter $means script {group entry} {expr {[dict get $entry clock] eq $clock}}]] 0]
  set probe [probe_path [dict get $groups $group] $clock]
  set base_ss [probe_delay $probe ss]
  set base_ff [probe_delay $probe ff]
  set tops [top_buffers $clock]
  set base_slew [top_slew $tops]
  set allowed_slew [expr {max($slew_limit, $base_slew)}]
  report [format "%s: top buffers %s, worst slew on their nets %.1f ps" $clock \
    [join [lmap inst $tops {format "%s (%s)" [$inst getName] [[$inst getMaster] getName]}] ", "] $base_slew]

  # each top buffer's options: as it is, or another size within the slew limit
  set options {}
  foreach inst $tops {
    set own [list [list {} 0.0 0.0]]
    foreach master $size_masters {
      if {$master eq [$inst getMaster]} {
        continue
      }
      set was [swap_sizes [list $inst $master]]
      set ss [expr {[probe_delay $probe ss] - $base_ss}]
      set ff [expr {[probe_delay $probe ff] - $base_ff}]
      set slew [top_slew $tops]
      swap_sizes $was
      if {$slew <= $allowed_slew} {
        lappend own [list [list $inst $master] $ss $ff]
      }
    }
    lappend options $own
  }
  set sizings [list [list {} 0.0 0.0]]
  foreach own $options {
    set longer {}
    foreach sizing $sizings {
      lassign $sizing swaps ss ff
      foreach option $own {
        lassign $option swap one_ss one_ff
        lappend longer [list [concat $swaps $swap] [expr {$ss + $one_ss}] [expr {$ff + $one_ff}]]
      }
    }
    set sizings $longer
  }

  set single {}
  foreach master $masters {
    set inserted [insert_chain $clock [list $master] insertion_trial]
    dict set single $master [list [expr {[probe_delay $probe ss] - $base_ss}] [expr {[probe_delay $probe ff] - $base_ff}]]
    remove_chain $clock $inserted
  }
  # chains as sorted lists of cells, the empty chain first
  set chains [concat [list {}] [lmap master $masters {list $master}]]
  set last [lrange $chains 1 end]
  for {set length 2} {$length <= $chain_most} {incr length} {
    set longer {}
    foreach chain $last {
      foreach master [lrange $masters [lsearch -exact $masters [lindex $chain end]] end] {
        lappend longer [concat $chain [list $master]]
      }
    }
    lappend chains {*}$longer
    set last $longer
  }
  set chain_delays {}
  foreach chain $chains {
    set ss 0.0
    set ff 0.0
    foreach master $chain {
      lassign [dict get $single $master] one_ss one_ff
      set ss [expr {$ss + $one_ss}]
      set ff [expr {$ff + $one_ff}]
    }
    lappend chain_delays [list $chain $ss $ff]
  }
  set ranked {}
  foreach sizing $sizings {
    lassign $sizing swaps size_ss size_ff
    foreach entry $chain_delays {
      lassign $entry chain chain_ss chain_ff
      if {![llength $swaps] && ![llength $chain]} {
        continue
      }
      lappend ranked [list [worst $means $clock [expr {$size_ss + $chain_ss}] [expr {$size_ff + $chain_ff}]] $swaps $chain]
    }
  }
  set best [list $before {} {} 0.0 0.0]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
    lassign $entry predicted swaps chain
    set was [swap_sizes $swaps]
    set inserted [insert_chain $clock $chain insertion_trial]
    set ss [expr {[probe_delay $probe ss] - $base_ss}]
    set ff [expr {[probe_delay $probe ff] - $base_ff}]
    set slew [top_slew $tops]
    remove_chain $clock $inserted
    swap_sizes $was
    set off [worst $means $clock $ss $ff]
    report [format "%s: %s adds %.1f ps at SS and %.1f ps at FF, worst group %.1f ps off, slew %.1f ps" $clock \
      [describe $swaps $chain] $ss $ff $off $slew]
    if {$slew <= $allowed_slew && $off < [lindex $best 0]} {
      set best [list $off $swaps $chain $ss $ff]
    }
  }
  lassign $best off swaps chain ss ff
  if {![llength $swaps] && ![llength $chain]} {
    report [format "%s: no size or chain brings the groups nearer than %.1f ps off as routed" $clock $before]
    continue
  }
  report [format "%s: %s chosen, %.1f ps at SS and %.1f ps at FF" $clock [describe $swaps $chain] $ss $ff]
  dict set chosen $clock [list $swaps $chain]
}

if {![dict size $chosen]} {
  foreach clock $clocks {
    if {[worst $means $clock 0 0] > $limit} {
      utl::error FLW 947 [format "insertion: %s is %.1f ps off its reference, over the limit of %.1f ps, and no size of its top buffers or chain brings it nearer" \
        $clock [worst $means $clock 0 0] $limit]
    }
  }
  set channel [open $reports/5_insertion.txt w]
  puts $channel [join $lines \n]
  close $channel
  exit
}

# the changes placed and routed as the hold ECO does: fill out, only new and resized cells
# move, their nets and the ports' nets routed again
set fill_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    dict set fill_masters [$master getName] 1
    odb::dbInst_destroy $inst
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
set nets [dict create]
dict for {clock change} $chosen {
  lassign $change swaps chain
  swap_sizes $swaps
  foreach {inst master} $swaps {
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set port_net [[$block findBTerm $clock] getNet]
  dict set nets [$port_net getName] $port_net
  lassign [insert_chain $clock $chain insertion_delay] loads made
  foreach {inst net} $made {
    dict set nets [$net getName] $net
    set_dont_touch [get_cells [$inst getName]]
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
source [file join [file dirname [info script]] detail_route_pre.tcl]
detailed_route -output_drc $reports/5_insertion_drc.rpt -droute_end_iter 64 -verbose 1
source [file join [file dirname [info script]] detail_route_post.tcl]
filler_placement [dict keys $fill_masters]
global_connect
check_placement

# the result measured again on a new extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set means [measure chained]
foreach clock $clocks {
  show $means $clock "as changed"
  set off [worst $means $clock 0 0]
  report [format "%s: worst group %.1f ps off the reference" $clock $off]
  if {$off > $limit} {
    utl::error FLW 948 [format "insertion: %s is %.1f ps off its reference after its change, over the limit of %.1f ps" $clock $off $limit]
  }
}
set channel [open $reports/5_insertion.txt w]
puts $channel [join $lines \n]
close $channel
write_db $results/5_route.odb
