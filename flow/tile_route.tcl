# Tile routing layers

# Signals may use Metal1 as a second horizontal layer beside Metal3.
set_routing_layers -signal Metal1-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal1-Metal4 0.3
