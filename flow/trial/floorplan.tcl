# Trial setup after the floorplan
source $::env(PEA_FLOW)/column_macros.tcl

if {[env_var_exists_and_non_empty PEA_ROUTER_SETTINGS_TCL]} {
    source $::env(PEA_ROUTER_SETTINGS_TCL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_(bank0|coef|bank1)\.} [$inst getName] -> kind]} {
        dict set memories $kind [$inst getName]
    }
}

set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
place_memory_column [dict get $memories bank0] [dict get $memories coef] [dict get $memories bank1] \
    $left $bottom $::env(PEA_FOOT_BAND)

# halo round every memory
set halo [expr {round($::env(PEA_MACRO_HALO) * $dbu)}]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$die xMin], [$box xMin] - $halo)}] [expr {max([$die yMin], [$box yMin] - $halo)}] \
        [expr {min([$die xMax], [$box xMax] + $halo)}] [expr {min([$die yMax], [$box yMax] + $halo)}]
}
