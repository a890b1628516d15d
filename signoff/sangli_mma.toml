# Sangli-MMA sign-off configuration, for both speed grades and the compact-outline
# level. The variable 'variant' picks the level: empty for the 800 MHz grade, the
# default build ('sangli_mma', built in build/), -937 for the 937.5 MHz grade
# ('sangli_mma-937', built in build-937/) and -compact for the compact outline
# ('sangli_mma-compact', built in build-compact/): signoff run signoff/sangli_mma.toml
# -D variant=-937, as make GRADE=937 runs it. All include the locked limits; what a
# level changes stands in its own file, signoff/sangli_mma$variant.grade.toml.
include = ["signoff/sangli_mma.limits.toml", "signoff/sangli_mma.common.toml",
           "signoff/sangli_mma$variant.grade.toml"]
name = "sangli_mma$variant"
design = "design.json"

# the layout stage that is judged; 3_place for an early look
[vars]
variant = ""
build = "build$variant"
stage = "6_final"
results = "$build/pnr/results/asap7/sangli_mma/base"
netlist = "$build/synth/sangli_mma.v"

[files]
synth = "$netlist"
def = "$results/$stage.def"
gds = "$results/$stage.gds"
