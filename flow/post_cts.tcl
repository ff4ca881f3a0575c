# Timing repair after the tree
source $::env(PEA_FLOW)/via_resistance.tcl
# Port budgets follow the mean clock arrival once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the level's own changes to its tree, if any
if {[env_var_exists_and_non_empty PEA_TREE_TCL]} {
    source $::env(PEA_TREE_TCL)
    estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose
