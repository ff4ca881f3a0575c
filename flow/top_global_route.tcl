# Top setup before global route
source $::env(PEA_FLOW)/antenna_diodes.tcl
source $::env(PEA_FLOW)/via_resistance.tcl

# antenna diodes at the tiles
# The tile abstracts carry no antenna values. Switch links are covered
# inside the tiles at their input pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {$::env(PEA_MACRO_HALO) + 3.78}]
set inputs 0
set outputs 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "pea_tile"} continue
    set bottom [expr {[[$tile getBBox] yMin] / double($dbu)}]
    foreach pin [$tile getITerms] {
        set net [$pin getNet]
        set mterm [$pin getMTerm]
        if {$net eq "NULL" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} continue
        lassign [$pin getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set name "[$tile getName]/[$mterm getName]"
        if {[$mterm getIoType] eq "INPUT"} {
            if {$y > $bottom + 1.0} continue
            antenna_diode $net $x [expr {$bottom - $clearance}] [diode_name $name]
            incr inputs
        } else {
            foreach sink [$net getITerms] {
                set cell [$sink getInst]
                if {![$sink isInputSignal] || [[$cell getMaster] isBlock]} continue
                set box [$cell getBBox]
                antenna_diode $net [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [diode_name "[$cell getName]/[[$sink getMTerm] getName]"]
                incr outputs
            }
        }
    }
}
utl::info FLW 923 "antenna diodes: $inputs at tile inputs, $outputs at gates driven by tiles"
global_connect
detailed_placement
check_placement

# layer budgets
# Metal2 is held back most because crowding it slows detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
