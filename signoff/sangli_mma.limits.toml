# Sangli-MMA sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"
# a ceiling at twice the estimate of about 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.5

[timing]
max_delay_ns = 1.25

# core clock in the functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# scan shift runs on the core clock pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# op port
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# operand write port
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# result read-out port
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# status ring
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan data, half the clock period in either mode
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# functional ports while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# one 16x16x16 tile every 264 cycles with eight lanes, sustained
[[goal]]
figure = "bench_tile_cycles"
max = 264

# outline frozen with the RTL: the L's bounding box, 206.928 x 137.700 um, at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 28494
