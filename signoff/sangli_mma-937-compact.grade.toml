# 937.5 MHz grade on the compact outline (make GRADE=937-compact, signoff run
# signoff/sangli_mma.toml -D variant=-937-compact): the 937.5 MHz grade's netlist, clock and
# constraints on the compact level's outline, built into build-937-compact/. The same
# locked limits and shared settings; what the level changes in the layout stands in
# flow/grade_937-compact.mk and flow/compact_outline.mk. Included by signoff/sangli_mma.toml.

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

# the power that the level's routed layout shows at the workload (33.515 mW in all, run 30's
# layout T2, which the record run of run 31 rebuilds), rounded up to 0.1 mW, so that no
# later change can lose it; the level is aimed at no more than 33.3 mW, and the 0.2 mW
# above that aim is stated to the chip in the integration notes
[[goal]]
figure = "power_mw"
max = 33.6

# the compact outline's box (167.184 x 111.240 um, 18,597.548 um2), rounded up to 0.1 um2;
# the locked 28,494 um2 holds as well
[[goal]]
figure = "die_area_um2"
max = 18597.6

# The requirements share the static IR-drop limit between the levels of a hierarchy, and
# both compact-outline levels drop into one chip floorplan on one chip grid, so they keep
# one split of the 2.5%: 1.8% per rail in the block (each macro at 2.5 mW) and 0.7% in the
# chip's grid. Sign-off takes no tighter ir_drop_pct here (an included file has set it),
# so this goal holds the block's share on the worst rail.
[[goal]]
figure = "ir_drop_pct"
max = 1.8
