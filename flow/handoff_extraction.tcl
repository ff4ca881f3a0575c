# Hand-off parasitics at nominal capacitance, extracted as for sign-off
read_db $::env(PEA_ODB)
source $::env(PEA_FLOW)/corner_parasitics.tcl
signoff_extraction $::env(PEA_SPEF)
