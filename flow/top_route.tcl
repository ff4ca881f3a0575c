# Top routing layers

# Clock nets keep to Metal4 and up, which the data leave mostly free, so
# their routes stay near the tree's estimates.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2-TopMetal1 0.3
