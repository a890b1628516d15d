# 937.5 MHz grade: clk at 1.0666 ns in the func mode (the shift mode and ring_clk stay
# at 10 ns), read by the constraints, synthesis, the flow and sign-off alike.
export CLK_PERIOD_PS = 1066.6

# The register-file macros are clocked 20 to 30 ps ahead of the collectors, so that
# the read, which keeps the bank mux in its cycle, gains that time. Beside its leaf
# buffer, as in the 800 MHz grade, each macro sat six buffers deep and was clocked 90
# to 130 ps after the collectors (run 20). Fed three buffers further up, a BUFx10 put
# them 6 to 17 ps ahead after routing, and a BUFx12f is about 12 ps faster there.
export MACRO_CLOCK_LEVELS_UP = 3
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R

# Repair after the clock tree keeps 20 ps of setup. Port budgets count from the
# register nearest the mean clock arrival, which sign-off picks on its own
# parasitics, and the write port's path into wr_ready came out at +5.4 ps.
export SETUP_SLACK_MARGIN = 20

# The read-out's registers (the rd port group) are clocked through a BUFx4f ahead of
# three of their five clock gates (in name order): with the merged gates the group came
# about 13 ps earlier than release 1.2's at SS and FF, a buffer at all five put it 13 ps
# late at SS, and three put its mean near release 1.2's at both corners (make port-skew
# holds op, wr and rd within 10 ps).
export CLOCK_TRIM_SINKS = u_readout.rd_*
export CLOCK_TRIM_BUFFER = BUFx4f_ASAP7_75t_R
export CLOCK_TRIM_GATES = 3

# u_bank_cd_0 is clocked through a BUFx10, which puts it about 26 ps ahead of its
# collectors rather than 40 with the BUFx12f of the others.
export MACRO_CLOCK_CELLS = u_bank_cd_0* BUFx10_ASAP7_75t_R

# Sink clusters of the clock tree span at most 30 um, which gives an earlier tree than the
# builder's own clusters: the port groups' mean insertion on the routed layout came within
# 8.4 ps of release 1.2's at SS and FF, where the default tree was up to 28.8 ps later
# (run 35). The port insertion ECO moves the means by a few ps either way by sizing the tree's
# top buffers, and adds larger delays by a chain, so a tree that comes out late by more than a
# few ps cannot be brought back.
export CTS_ARGS = -sink_clustering_max_diameter 30
