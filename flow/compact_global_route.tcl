# Compact top setup before global route
source $::env(PEA_FLOW)/top_global_route.tcl

# layer budgets
# The SRAM channels carry the read words along to the passages, and only
# TopMetal1 crosses a row, so the compact top keeps less back than the
# release 1.2 top did.
foreach {layer adjustment} $::env(PEA_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
