# 800 MHz grade, the default build: the constraints' own period of clk (1.25 ns), and
# each register-file macro clocked from the input of its nearest leaf buffer, through a
# BUFx8 of its own (flow/post_cts.tcl). A leaf of the tree can be a BUFx2, which drove
# the macro's two 25 fF clock pins to 384 ps of slew, over the 320 ps limit (run 25).
export MACRO_CLOCK_LEVELS_UP = 0
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_R
