# 400 ps of clock latency at the register behind op_ready, sourced after the SDC. On a
# propagated clock the pin's latency replaces the tree's, so the figure lies well
# above the insertion of either corner.
set register [lindex [get_fanin -to [get_ports op_ready] -startpoints_only -flat] 0]
set_clock_latency 400 $register
puts "port skew test: 400 ps of clock latency on [get_full_name $register]"
