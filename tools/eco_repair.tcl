# hold repair of the routed-database ECO, sourced by flow/eco_hold.tcl
# Without -hold_missed_only the router's repair also pads ends that already meet the margin
# (976 buffers for 26 ends in a trial), and -skip_cell_moves keeps placed cells where their
# wires are.
repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -hold_missed_only -skip_cell_moves -verbose
