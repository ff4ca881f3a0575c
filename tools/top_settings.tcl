# laypnr settings of the top, kept from the floorplan on

# No crosstalk buffering, since no limit asks for it and over the hardened
# tiles it floods the die.
set_signoff_parts -noise_cures 0

# Port buffers are kept because sign-off asks for one at every switching
# port, and the repairs would take some out.
set_opt_config -keep_port_buffers 1
