include = "signoff/sangli_mma.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sangli_mma.v"
def = "build/pnr/results/asap7/sangli_mma/base/6_final.def"
gds = "build/pnr/results/asap7/sangli_mma/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sangli_mma.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sangli_mma.shift.sdc"]

# the kit ships a model with other ports, so the project's own stands in
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
