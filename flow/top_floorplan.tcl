# After the top's floorplan: macros first, since the pins follow their rows
source $::env(PEA_FLOW)/top_macros.tcl

# the router's own settings for the top, where it has any
if {[env_var_exists_and_non_empty PEA_ROUTER_SETTINGS_TCL]} {
    source $::env(PEA_ROUTER_SETTINGS_TCL)
}
source $::env(PEA_FLOW)/floorplan_cells.tcl

# The operation port and the ring sit at the centre, beside their pins. Left
# free, the placer draws the ring's shift register towards the slices and
# tiles that its configuration reaches, millimetres from ring_in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set half_width [expr {round($::env(PEA_CENTRE_REGION) / 2.0 * $dbu)}]
set low [$core yMin]
set high [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pea_tile"} {
        set high [expr {min($high, [[$inst getBBox] yMin])}]
    }
}
set region [odb::dbRegion_create $block centre]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre - $half_width}] $low [expr {$centre + $half_width}] $high
set group [odb::dbGroup_create $region centre]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_(ring|op_port)\.} [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
utl::info FLW 919 "$members cells of the operation port and the ring held at the centre"
