# 800 MHz grade, the default build: the constraints' own period of clk (1.25 ns), and
# each register-file macro clocked from the input of its nearest leaf buffer, with a
# buffer of the leaf's cell (flow/post_cts.tcl).
export MACRO_CLOCK_LEVELS_UP = 0
export MACRO_CLOCK_BUFFER =
