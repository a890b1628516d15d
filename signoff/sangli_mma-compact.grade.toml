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

# the specification's power ceiling for this level: not above the 800 MHz grade's
# figure at the workload (goal 31.5 mW), until a routed layout of the level shows its own
[[goal]]
figure = "power_mw"
max = 31.5
