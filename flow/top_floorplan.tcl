# After the top's floorplan: macros first, since the pins follow their rows
source $::env(PEA_FLOW)/top_macros.tcl
source $::env(PEA_FLOW)/floorplan_cells.tcl
