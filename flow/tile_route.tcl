# Tile routing layers; one adjustment for the placer's congestion estimate
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2-Metal4 0.3
