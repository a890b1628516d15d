# 937.5 MHz grade (make GRADE=937, signoff run signoff/sangli_mma.toml -D variant=-937):
# the same level, limits and shared settings, built into build-937/. The func mode
# times clk at 1.0666 ns; the locked limits give only the longest period, so the goal
# below holds the grade's. Included by signoff/sangli_mma.toml.

# the workload's activity at the grade's clock
[power]
workload = "test=workload +period_ns=1.0666"

[[mode]]
name = "func"
sdc = ["constraints/sangli_mma.func.sdc"]
vars = { CLK_PERIOD_PS = "1066.6" }

[[mode]]
name = "shift"
sdc = ["constraints/sangli_mma.shift.sdc"]

# the grade's period of clk in the func mode
[[goal]]
figure = "period_clk_ns"
max = 1.0666

# the power that release 1.7's layout of the grade shows at the workload (33.805 mW in
# all, run 34), rounded up to 0.1 mW, so that no later change can lose it
[[goal]]
figure = "power_mw"
max = 33.9

# The requirements share the static IR-drop limit between the levels of a hierarchy, and
# both large-outline levels drop into one chip floorplan on one chip grid, so they keep one
# split of the 2.5%: 1.6% per rail in the block (each macro at 2.5 mW) and 0.9% in the
# chip's grid. Sign-off takes no tighter ir_drop_pct here (an included file has set it),
# so this goal holds the block's share on the worst rail.
[[goal]]
figure = "ir_drop_pct"
max = 1.6
