# Parasitics of a routed level for the hand-off, extracted as sign-off
# extracts them (OpenRCX on a DEF of the layout), at nominal capacitance.
# The views scale the file for each corner.
read_db $::env(PEA_ODB)
source $::env(PEA_FLOW)/corner_parasitics.tcl
signoff_extraction $::env(PEA_SPEF)
