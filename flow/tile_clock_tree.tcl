# Tile clock tree
source $::env(PEA_FLOW)/via_resistance.tcl

# Leaf clusters stay at CTS_CLUSTER_SIZE because the kit's fanout limit of 8
# holds on clock nets too.
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) $::env(PEA_CTS_OPTIONS)]
