# Port groups of the block and the registers that their port paths start or end at, with
# each register's clock insertion. Sourced by the port skew check (scripts/port_skew.tcl)
# and by the flow's insertion ECO (flow/eco_insertion.tcl), so that both measure alike.

# groups of port registers, clocks and resets left out
set groups {
  op {op_valid op_data[*] op_ready}
  wr {wr_valid wr_addr[*] wr_data[*] wr_ready}
  rd {rd_ready rd_valid rd_data[*] rd_tag[*] rd_index[*]}
  ring {ring_in ring_shift ring_update ring_out}
}

# The insertion delay of a register is taken where it captures, as the
# target clock delay of its setup path. A launch register is reached through
# its own data pins.
proc capture_delays {ends registers} {
  upvar $registers found
  foreach end $ends {
    if {[$end is_output_delay] || [$end is_unconstrained]} {
      continue
    }
    set instance [get_full_name [get_cells -of_objects [$end pin]]]
    dict set found $instance [list [expr {[$end target_clk_delay] * 1e12}] [get_name [$end target_clk]]]
  }
}

# {instance {insertion_ps clock}} of the registers that the group's port paths end or start at
proc port_registers {patterns corner} {
  set found {}
  set ports [get_ports $patterns]
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  set many [list -corner $corner -path_delay max -group_path_count 1000000 -endpoint_path_count 1]

  if {[llength $inputs]} {
    capture_delays [find_timing_paths -from $inputs {*}$many] found
  }

  if {[llength $outputs]} {
    set launch {}
    set data {}
    foreach start [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        continue
      }
      set instance [get_cells -of_objects $start]
      lappend launch [get_full_name $instance]
      foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
          lappend data $pin
        }
      }
    }
    set reached {}
    if {[llength $data]} {
      capture_delays [find_timing_paths -to $data {*}$many] reached
    }
    foreach instance $launch {
      dict set found $instance [expr {[dict exists $reached $instance] ? [dict get $reached $instance] : {}}]
    }
  }
  return $found
}


# {"CORNER group" mean_ps} of one grade from a reference CSV (grade,corner,group,mean_ps).
# Every line is read: one that is neither a comment, the header nor four fields with a
# number is an error, and so is a file without a figure of the grade.
proc read_insertion_reference {file grade_wanted} {
  if {[catch {open $file} channel]} {
    error "no reference $file"
  }
  set reference {}
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "grade,corner,group,mean_ps"} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
      close $channel
      error "$file:$number: unparsed line '$line'"
    }
    lassign $fields grade corner group mean
    if {$grade eq $grade_wanted} {
      dict set reference "[string toupper $corner] $group" $mean
    }
  }
  close $channel
  if {![dict size $reference]} {
    error "$file holds no figure of grade $grade_wanted"
  }
  return $reference
}
