# Repair on the placed cells, ahead of legalization. Long nets are cut first,
# because an unbuffered net across a tile or a slice is priced too low by the
# placement estimate and the later repairs leave it as it is. Setup repair
# follows, so that the tree and later repairs start from paths that fit the
# period.
source $::env(PEA_FLOW)/via_resistance.tcl
estimate_parasitics -placement
repair_design -max_wire_length $::env(PEA_MAX_WIRE_LENGTH)
repair_timing_helper -setup
