# 937.5 MHz grade on the compact outline (make GRADE=937-compact, signoff run
# signoff/sangli_mma.toml -D variant=-937-compact): the 937.5 MHz grade's netlist, clock,
# constraints and repair settings on the compact outline that the level sangli_mma-compact
# has (flow/compact_outline.mk, read by both), built into build-937-compact/.
include $(dir $(lastword $(MAKEFILE_LIST)))grade_937.mk
include $(dir $(lastword $(MAKEFILE_LIST)))compact_outline.mk

# No trim of the rd group's clock: the level has no other level's insertion to meet, and
# its own routed layout gives its reference (the file names its run).
export CLOCK_TRIM_SINKS =
INSERTION_REFERENCE = doc/port_insertion_937_compact.csv
