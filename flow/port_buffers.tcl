# Timing-driven global placement and the repair after the clock tree can take out a buffer
# that the flow's port buffering put on an input (op_valid in release 1.7's builds), and
# sign-off wants one between every input and its logic. Each such input gets its buffer
# again here, at the pin, marked dont-touch so that later repair keeps it. The script runs
# after global placement and again after the repair that follows the tree. The clocks,
# test_mode, which selects the ring clock, and the scan inputs, which the scan stitch
# buffers, are left as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk ring_clk test_mode} || [string match scan_in* $name]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  puts "port buffers: $name drove [llength $loads] cells with no buffer"
  incr port_buffer_count
}
puts "port buffers: $port_buffer_count inputs buffered again"
