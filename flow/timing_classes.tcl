# Setup timing of a routed (or placed) database in the func mode at the slow corner, on
# parasitics extracted from its wires (or estimated from placement), with the worst path
# to every endpoint whose slack is under CLASS_SLACK_MAX ps. scripts/timing_classes.py
# sorts the endpoints into classes. The period comes from CLK_PERIOD_PS, as in the SDC.
#   CLASS_PLATFORM  derived platform folder
#   CLASS_DB        database to time (.odb of the router's session)
#   CLASS_OUT       endpoint table (tab-separated: slack, startpoint, endpoint)
#   CLASS_SLACK_MAX endpoints listed under this slack, in ps (default 100)
#   CLASS_PARASITICS extracted (default), placement, or a SPEF file to read
set platform $::env(CLASS_PLATFORM)
set out $::env(CLASS_OUT)
set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 100}]
set parasitics [expr {[info exists ::env(CLASS_PARASITICS)] ? $::env(CLASS_PARASITICS) : "extracted"}]

source $platform/liberty_suppressions.tcl
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_nldm_2*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(CLASS_DB)

set ::clock_tree_built 1
read_sdc constraints/sangli_mma.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $out].spef
  write_spef $spef
  read_spef $spef
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

set period [get_property [get_clocks clk] period]
set channel [open $out w]
puts $channel "# period_ps\t$period"
puts $channel "# worst_setup_ps\t[worst_slack -max]"
puts $channel "# tns_ps\t[total_negative_slack -max]"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max] {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $channel [format "%.1f\t%s\t%s" [get_property $path slack] $from $to]
  incr count
}
close $channel
puts [format "timing classes: period %.1f ps, worst setup %.1f ps, %d endpoints under %s ps" \
  $period [worst_slack -max] $count $slack_max]

# The macros' clock arrival against that of the registers that their read data
# reaches (worst setup path out of the read clock pin), and against that of the
# registers that drive their inputs (worst setup path into the macro).
foreach inst [lsort [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" *] { get_full_name $cell }]] {
  foreach {what side} {read from input to} {
    sta::with_output_to_variable report {
      if {$side eq "from"} {
        report_checks -path_delay max -from [get_pins $inst/rclk] -format full_clock_expanded -digits 1
      } else {
        report_checks -path_delay max -to [get_pins $inst/*] -format full_clock_expanded -digits 1
      }
    }
    # clock pins of the launching and the capturing end, with their arrival times
    set clock_pins [regexp -all -line -inline {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+\S\s+\S+/(?:CLK|rclk|wclk) \(} $report]
    set slack [regexp -inline {(-?[0-9.]+)\s+slack} $report]
    if {[llength $clock_pins] == 4 && [llength $slack] == 2} {
      set launch [lindex $clock_pins 1]
      set capture [expr {[lindex $clock_pins 3] - $period}]
      if {$side eq "from"} {
        set macro $launch; set register $capture
      } else {
        set macro $capture; set register $launch
      }
      puts [format "timing classes: macro clock %s %s path: macro %.1f ps, register %.1f ps, macro early by %.1f ps, slack %.1f ps" \
        $inst $what $macro $register [expr {$register - $macro}] [lindex $slack 1]]
    } else {
      puts "timing classes: macro clock $inst $what path: FAIL, no path read"
    }
  }
}

# inputs that end at a clock gate's enable, which the port budgets would overstate
set enables [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set inputs [lmap port [all_inputs] { expr {[get_name $port] in {clk ring_clk} ? [continue] : $port} }]
set paths [find_timing_paths -path_delay max -from $inputs -to $enables -group_path_count 1000 -endpoint_path_count 1]
puts [format "timing classes: %d of %d inputs reach some of the %d clock-gate enables" \
  [llength [lsort -unique [lmap path $paths { get_full_name [get_property $path startpoint] }]]] [llength $inputs] [llength $enables]]
foreach path $paths {
  puts [format "timing classes: input to gate enable %s -> %s, slack %.1f ps" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
