# laypnr settings of the tile, kept from the floorplan on

# Port buffers are kept because sign-off asks for one at every switching
# port, and the repairs would take some out.
set_opt_config -keep_port_buffers 1
