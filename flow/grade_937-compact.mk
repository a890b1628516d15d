# 937.5 MHz grade on the compact outline (make GRADE=937-compact, signoff run
# signoff/sangli_mma.toml -D variant=-937-compact): the 937.5 MHz grade's netlist, clock,
# constraints and macro clock tap on the compact outline that the level sangli_mma-compact
# has (flow/compact_outline.mk, read by both), built into build-937-compact/.
include $(dir $(lastword $(MAKEFILE_LIST)))grade_937.mk
include $(dir $(lastword $(MAKEFILE_LIST)))compact_outline.mk

# No trim of the rd group's clock: the level has no other level's insertion to meet, and
# its own routed layout gives its reference (the file names its run).
export CLOCK_TRIM_SINKS =

# The tree builder's own sink clusters, not the large grade's 30 um: this level's default tree
# comes 18 to 21 ps earlier than its reference at SS, and the port insertion ECO adds the rest
# by a chain at the clock port, with the tree's top buffers sized (run 36).
export CTS_ARGS =
INSERTION_REFERENCE = doc/port_insertion_937_compact.csv

# Repair keeps 40 ps of setup in the flow's own estimate, at the floorplan, after the tree
# and at global route. With the large grade's 20 ps the routed layout kept the port paths
# of wr_addr into the write path's pending and queue registers at +18.0 ps, the lane loop
# at +33.8 and the P stage at +34.3 ps (sign-off setup +35.0 ps), below the large layout's
# classes; repair stops once every path has its margin in the flow's estimate, and routing
# took about 10 ps more off these paths. With 40 ps the routed layout kept the port class
# at +47.8 ps and every loop and P stage path above +100 ps (sign-off setup +56.1 ps), for
# 6.1% SLVT against 3.4% and 33.5 mW against the level's aim of 33.3 mW (run 30).
export SETUP_SLACK_MARGIN = 40

# The macro clock tap is the large grade's (three buffers up the tree, BUFx12f, BUFx10 for
# u_bank_cd_0), which clocks the AB row 43 to 63 ps and the CD row 33 to 71 ps ahead of
# their collectors on this level's tree. Two buffers up put the AB row 7 to 22 ps after its
# collectors, which loses the lead that the read path is given in the large grade, and
# moved the port groups' mean insertion 10 to 15 ps earlier at SS (run 30).
