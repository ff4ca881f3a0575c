# Repair on the placed cells, before legalization
source $::env(PEA_FLOW)/via_resistance.tcl
estimate_parasitics -placement
# Long nets are cut first because the placement estimate prices an
# unbuffered net across a tile or slice too low.
repair_design -max_wire_length $::env(PEA_MAX_WIRE_LENGTH)
# Setup repair here gives the tree paths that already fit the period.
repair_timing_helper -setup
