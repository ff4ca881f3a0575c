# Tile setup after the floorplan
source $::env(PEA_FLOW)/floorplan_cells.tcl

# router settings of the tile
if {[env_var_exists_and_non_empty PEA_ROUTER_SETTINGS_TCL]} {
    source $::env(PEA_ROUTER_SETTINGS_TCL)
}

# switch output regions
# Each copy of a PE's switch output register sits at the edge it drives, so
# the output budget is not spent crossing the tile.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set width [expr {round($::env(PEA_SWITCH_REGION) * $dbu)}]

set members {}
foreach inst [$block getInsts] {
    if {[regexp {^g_row\\\[(\d)\\\]\.u_pe\.switch_(west|east)_q} [$inst getName] -> row side]} {
        dict lappend members $side,$row $inst
    }
}

foreach side {west east} {
    set x0 [expr {$side eq "west" ? [$core xMin] : [$core xMax] - $width}]
    foreach row {0 1} {
        if {![dict exists $members $side,$row]} {
            utl::error FLW 920 "no switch output register of row $row on the $side side"
        }
        set y0 [expr {$row == 0 ? $middle : [$core yMin]}]
        set y1 [expr {$row == 0 ? [$core yMax] : $middle}]
        set region [odb::dbRegion_create $block switch_${side}_$row]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] $y1
        set group [odb::dbGroup_create $region switch_${side}_$row]
        foreach inst [dict get $members $side,$row] {
            $group addInst $inst
        }
        utl::info FLW 921 "[llength [dict get $members $side,$row]] switch registers of row $row held at the $side edge"
    }
}
