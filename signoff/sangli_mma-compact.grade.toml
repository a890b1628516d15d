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

# the power that the level's routed layout shows at the workload (31.375 mW in all,
# run 28), rounded up to 0.1 mW, so that no later change can lose it; the level's target
# is no more than the 800 MHz grade's 31.5 mW
[[goal]]
figure = "power_mw"
max = 31.4

# the level's outline, the box of the routed layout that passed sign-off in run 28
# (167.184 x 111.240 um, 18,597.548 um2), rounded up to 0.1 um2; the locked 28,494 um2
# holds as well
[[goal]]
figure = "die_area_um2"
max = 18597.6
