# 800 MHz grade, the default build
include = ["signoff/sangli_mma.limits.toml", "signoff/sangli_mma.common.toml"]
design = "design.json"

# the layout stage that is judged; 3_place for an early look
[vars]
build = "build"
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

[[mode]]
name = "shift"
sdc = ["constraints/sangli_mma.shift.sdc"]
