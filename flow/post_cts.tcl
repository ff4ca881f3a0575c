# After the tree: port budgets move to the registers' mean clock arrival, so
# the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
