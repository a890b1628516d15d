# 800 MHz grade, the default build: clk at the locked 1.25 ns in the func mode.
# Included by signoff/sangli_mma.toml.

[[mode]]
name = "func"
sdc = ["constraints/sangli_mma.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sangli_mma.shift.sdc"]

# the power that release 1.7's layout shows at the workload (31.570 mW in all, run 34),
# rounded up to 0.1 mW, so that no later change can lose it
[[goal]]
figure = "power_mw"
max = 31.6

# The requirements share the static IR-drop limit between the levels of a hierarchy, and
# both large-outline levels drop into one chip floorplan on one chip grid, so they keep one
# split of the 2.5%: 1.6% per rail in the block (each macro at 2.5 mW) and 0.9% in the
# chip's grid. Sign-off takes no tighter ir_drop_pct here (an included file has set it),
# so this goal holds the block's share on the worst rail.
[[goal]]
figure = "ir_drop_pct"
max = 1.6
