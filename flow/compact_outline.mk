# Compact outline: the layout settings that both compact-outline levels read
# (sangli_mma-compact, flow/grade_compact.mk, and sangli_mma-937-compact,
# flow/grade_937-compact.mk), so that both levels have one outline, one notch, one macro
# placement and one LEF abstract. Every setting below is read by a shared script or by the
# flow with release 1.3's value as its default, so the large-outline grades do not see them.
# The file names itself below, and the top Makefile hashes it into the placement stamp of
# each level that includes it: a change here redoes both levels' placement.
STAMPED_MK += $(lastword $(MAKEFILE_LIST))

# Outline: the L that the placed design (cells, taps and macros, as the floorplan check
# counts them) fills to 70%. Release 1.3's 800 MHz placement counts 10,736.5 um2 there;
# on the 0.432 um grid of the outline's width, W = 167.184 um gives H = 111.240 um, the
# notch corner at (100.224, 61.020) and an L of 15,234.8 um2 (70.5% for that area).
export OUTLINE_WIDTH = 167.184

# The floorplan check holds the level to 70% within half a step of 2.5% of utilization.
export FLOORPLAN_UTILIZATION = 68.75 71.25

# CD row. Release 1.3's row (6 um from the notch corner, a 20 um channel) needs 71.1 um of
# east arm with the last bank's halo and the core margin, and this arm is 66.96 um. Each
# bank has its 210 signal pins on one 33.6 um side, on M4 at 0.144 um, and each pin is left
# on M4 to a vertical track (M3 or M5; M5 is blocked over the pins), so a pin side needs
# vertical tracks beside it. The first bank's pins face the inner corner, which is open to
# the west arm below the notch, so its halo is enough there (2.16 um, the halo on the
# 0.432 um grid). The channel takes the middle banks' two facing pin sides (420 pins) at
# 14.1 um, about 390 M3 and 290 M5 tracks; the last bank's pins face east into the 7.8 um
# that are left to the core's edge. At global route this left no overflow after repair,
# with the tightest gcells (117%) at the first bank's pin side; a 16 um channel, with
# 5.7 um left in the east, put the tightest gcells at the last bank's pin side and left
# 31 ps less setup slack (run 27, trials A and B).
export MACRO_CD_CORNER_GAP = 2.16
export MACRO_CD_CHANNEL = 14.0

# Global placement density: the cells' lower bound in the free core (0.76 at 70% of the L,
# macros and halos taken out) plus a fifth of the rest, 0.818 (release 1.3: 0.60 at 46%).
export PLACE_DENSITY_LB_ADDON = 0.20

# Both levels have the same pins, supply pins and macro placement, so the LEF view of each
# is compared with one abstract, written from the compact level's record build (run 28).
LEF_REFERENCE = doc/lef_abstract_compact.txt

# The ring clock's registers are driven by one BUFx16f at their centre, fed by a BUFx12f beside
# the ring clock mux that drives the 55 um to it (flow/post_cts.tcl), in place of the tree
# builder's tree, which put a BUFx3 halfway and made the ring group 43 ps later than the
# compact level's reference at SS (run 35). With one buffer beside the mux, its farthest clock
# pins broke sign-off's 60 ps slew limit at TT, and with one at the centre, driven by the mux,
# the long wire's slew was 65 ps at SS; the two buffers keep every slew of the ring clock's top
# nets under 42 ps at SS (run 36). The insertion ECO (flow/eco_insertion.tcl) then sizes both to
# set the ring group's insertion at SS and FF.
export CLOCK_ONE_BUFFER = ring_clk
export CLOCK_ONE_BUFFER_CELL = BUFx16f_ASAP7_75t_R
export CLOCK_ONE_BUFFER_ROOT_CELL = BUFx12f_ASAP7_75t_R
