# 937.5 MHz grade: clk at 1.0666 ns in the func mode (the shift mode and ring_clk stay
# at 10 ns), read by the constraints, synthesis, the flow and sign-off alike.
export CLK_PERIOD_PS = 1066.6

# The register-file macros are clocked 20 to 30 ps ahead of the collectors, so that
# the read, which keeps the bank mux in its cycle, gains that time. Beside its leaf
# buffer, as in the 800 MHz grade, each macro sat six buffers deep and was clocked 90
# to 130 ps after the collectors. Fed three buffers further up through a BUFx10, the
# macros came 15 to 34 ps early at the clock tree of the first layout (run 20).
export MACRO_CLOCK_LEVELS_UP = 3
export MACRO_CLOCK_BUFFER = BUFx10_ASAP7_75t_R
