# 800 MHz grade, the default build: clk at the locked 1.25 ns in the func mode.
# Included by signoff/sangli_mma.toml.

[[mode]]
name = "func"
sdc = ["constraints/sangli_mma.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sangli_mma.shift.sdc"]

# the power that release 1.3's layout shows at the workload (31.411 mW in all, run 25),
# rounded up to 0.1 mW, so that no later change can lose it
[[goal]]
figure = "power_mw"
max = 31.5
