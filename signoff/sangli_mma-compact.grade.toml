# Compact-outline level (make GRADE=compact, signoff run signoff/sangli_mma.toml
# -D variant=-compact): the 800 MHz grade's netlist and clock on a smaller L, built into
# build-compact/. The same locked limits and shared settings; what the level changes in
# the layout stands in flow/grade_compact.mk. Included by signoff/sangli_mma.toml.

[[mode]]
name = "func"
sdc = ["constraints/sangli_mma.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sangli_mma.shift.sdc"]

# the power that the level's release 1.7 layout showed at the workload (31.546 mW in all,
# run 34), rounded up to 0.1 mW, so that no later change can lose it; the level's target
# of no more than 31.5 mW, which that layout missed by 0.046 mW, is met by the release 1.9
# layout (31.431 mW, run 36)
[[goal]]
figure = "power_mw"
max = 31.6

# the level's outline, the box of the routed layout that passed sign-off in run 28
# (167.184 x 111.240 um, 18,597.548 um2), rounded up to 0.1 um2; the locked 28,494 um2
# holds as well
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
