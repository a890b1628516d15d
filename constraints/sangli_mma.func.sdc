# The core clock's period in ps: 1250 for the 800 MHz grade. A speed grade's build
# and sign-off set CLK_PERIOD_PS (1066.6 for the 937.5 MHz grade); the port budgets
# below keep their figures in ps in every grade.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set period $::env(CLK_PERIOD_PS)
} elseif {[info exists CLK_PERIOD_PS]} {
    set period $CLK_PERIOD_PS
} else {
    set period 1250
}
set ring_period 10000

# clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 38 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# the clock mux passes ring_clk to the ring domain in functional mode
set_case_analysis 0 [get_ports test_mode]

# The layout flow sets FLOW_SCAN_FREE to leave scan_en free, so that hold
# repair also sees the shift paths. Sign-off reads the file without it.
if {![info exists ::env(FLOW_SCAN_FREE)] || !$::env(FLOW_SCAN_FREE)} {
    # scan muxes and clock-gate test enables are off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macro has a typical view only, so its arcs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# op port
set_input_delay {*}$core -max 500 [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {op_valid op_data[*]}]
set_output_delay {*}$core -max 500 [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]

# operand write port
set_input_delay {*}$core -max 560 [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {wr_valid wr_addr[*] wr_data[*]}]
set_output_delay {*}$core -max 560 [get_ports wr_ready]
set_output_delay {*}$core -min 0 [get_ports wr_ready]

# result read-out port
set_input_delay {*}$core -max 625 [get_ports rd_ready]
set_input_delay {*}$core -min 0 [get_ports rd_ready]
set_output_delay {*}$core -max 625 [get_ports {rd_valid rd_data[*] rd_tag[*] rd_index[*]}]
set_output_delay {*}$core -min 0 [get_ports {rd_valid rd_data[*] rd_tag[*] rd_index[*]}]

# scan and test ports, half the period
set_input_delay {*}$core -max [expr {$period / 2}] [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max [expr {$period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# ring ports
set_input_delay {*}$ring -max 5000 [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay {*}$ring -max 5000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# A zero input delay keeps the synchronizer inputs constrained for plain STA
# runs in the flow. The bound below sets their timing.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# rst_n and ring_rst_n feed only reset synchronizers, so they take the crossing bound
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the reset pins are asynchronous and have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# core to ring crossings end in synchronizers or held data, bounded to one core cycle
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# clk and ring_clk are asynchronous, so core to ring crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to core crossings end in synchronizers or held data, bounded to one core cycle
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# clk and ring_clk are asynchronous, so ring to core crossings have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
