# Sangli-MMA sign-off configuration, for both speed grades. The variable 'variant'
# picks the grade: empty for the 800 MHz grade, the default build ('sangli_mma',
# built in build/), and -937 for the 937.5 MHz grade ('sangli_mma-937', built in
# build-937/): signoff run signoff/sangli_mma.toml -D variant=-937, as
# make GRADE=937 runs it. Both include the locked limits; what a grade changes
# stands in its own file, signoff/sangli_mma$variant.grade.toml.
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
