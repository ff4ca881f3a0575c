# Tile clock tree: one tree from the clock pin through the root gate, with
# the gated subtrees under it. Leaves drive at most CTS_CLUSTER_SIZE pins,
# because the kit's fanout limit of 8 holds on clock nets too. Options of the
# tree builder beyond OpenROAD's come from the tool settings (PEA_CTS_OPTIONS).
source $::env(PEA_FLOW)/via_resistance.tcl

set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) $::env(PEA_CTS_OPTIONS)]
