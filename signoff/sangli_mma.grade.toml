# 800 MHz grade, the default build: clk at the locked 1.25 ns in the func mode.
# Included by signoff/sangli_mma.toml.

[[mode]]
name = "func"
sdc = ["constraints/sangli_mma.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sangli_mma.shift.sdc"]
