# Compact-outline level (make GRADE=compact, signoff run signoff/sangli_mma.toml
# -D variant=-compact): the 800 MHz grade's netlist, clock and macro clocking on the
# compact outline (flow/compact_outline.mk, which the 937.5 MHz compact level reads as
# well), built into build-compact/.
include $(dir $(lastword $(MAKEFILE_LIST)))grade_800.mk
include $(dir $(lastword $(MAKEFILE_LIST)))compact_outline.mk

# The level has a chip floorplan of its own, so the port skew check holds each port
# group's mean insertion to the level's own routed layout, not to release 1.2's (the file
# names its run).
INSERTION_REFERENCE = doc/port_insertion_compact.csv

# Sink clusters of the clock tree span at most 30 um: the default tree put the rd group 10 ps
# later than the level's reference at SS, and with 30 um clusters the port groups of clk came
# within 7.7 to 11.1 ps of it (run 35). The port insertion ECO takes the rest off by sizing the
# tree's top two buffers, about 7 ps at SS and 2 ps at FF (run 36).
export CTS_ARGS = -sink_clustering_max_diameter 30
