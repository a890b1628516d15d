# 937.5 MHz grade: clk at 1.0666 ns in the func mode (the shift mode and ring_clk stay
# at 10 ns), read by the constraints, synthesis, the flow and sign-off alike.
export CLK_PERIOD_PS = 1066.6

# The register-file macros are clocked early, so that their read data, which
# must pass the bank mux within the read's cycle, gains time (specification,
# "Speed grade 937.5 MHz"). Each macro's clock buffer is fed beside its nearest
# leaf buffer, as in the 800 MHz grade, but is a stronger cell: in release 1.1
# the leaf's cell (BUFx8) took about 100 ps into the two 25 fF clock pins and
# clocked the macros 90 to 120 ps after the collectors.
export MACRO_CLOCK_LEVELS_UP = 0
export MACRO_CLOCK_BUFFER = BUFx16f_ASAP7_75t_R
