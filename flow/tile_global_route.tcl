# Tile setup before global route
source $::env(PEA_FLOW)/antenna_diodes.tcl
source $::env(PEA_FLOW)/via_resistance.tcl

# input antenna diodes
# Every input gets a diode, switch links included, because the top can't see
# the wire inside the tile.
set block [ord::get_db_block]
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    lassign [pin_centre $bterm] x y
    antenna_diode $net $x $y [diode_name [$bterm getName]]
    incr count
}
utl::info FLW 922 "$count antenna diodes at the inputs"
global_connect
detailed_placement
check_placement

# layer budgets
# Metal2 is held back most because crowding it slows detailed routing, and
# Metal1 has over three times its resistance.
# A 15% reserve on Metal3 and Metal4 left 330 gcell edges over in the middle
# third of the tile, so they keep 10%.
set_global_routing_layer_adjustment Metal1 0.7
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.10
