# laypnr settings of the top, kept in the database from the floorplan on

# No buffering of wires against crosstalk: no limit asks for it, and over the
# hardened tiles it floods the die.
set_signoff_parts -noise_cures 0

# Every port keeps a buffer of its own, which sign-off asks for at each port
# that switches; the repairs would otherwise take some out.
set_opt_config -keep_port_buffers 1
