# Study of a 937.5 MHz level, not a sign-off: power and static IR drop with each
# register-file macro at 2.93 mW (its 2.5 mW scaled by 937.5/800), an estimate
# beside the level's sign-off at the specification's 2.5 mW. It cannot include the
# locked limits, which fix the macro at 2.5 mW, so it repeats the keys that power
# and ir read. Run it with --only power,ir and an output folder of its own; the
# variable 'variant' picks the level as in signoff/sangli_mma.toml (-937 by default,
# -937-compact for the 937.5 MHz grade on the compact outline).
include = "signoff/sangli_mma.common.toml"
name = "sangli_mma$variant-macro293"
kind = "block"
kit = "asap7"
design = "design.json"

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.93
workload = "test=workload +period_ns=1.0666"

[vars]
variant = "-937"
build = "build$variant"
stage = "6_final"
results = "$build/pnr/results/asap7/sangli_mma/base"
netlist = "$build/synth/sangli_mma.v"

[files]
synth = "$netlist"
def = "$results/$stage.def"
gds = "$results/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/sangli_mma.func.sdc"]
vars = { CLK_PERIOD_PS = "1066.6" }

[[mode]]
name = "shift"
sdc = ["constraints/sangli_mma.shift.sdc"]
