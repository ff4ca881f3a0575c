# laypnr settings of the tile, kept in the database from the floorplan on

# Every port keeps a buffer of its own, which sign-off asks for at each port
# that switches; the repairs would otherwise take some out.
set_opt_config -keep_port_buffers 1
