# Macro placement of the compact top
source $::env(PEA_FLOW)/memory_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

proc fix_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# tiles along the north in R0
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pea_tile"} continue
    $inst getName
}]]
set master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
set x $core_left
foreach name $tiles {
    fix_macro [$block findInst $name] $x [expr {$core_top - $tile_height}] R0
    set x [expr {$x + $tile_width + $::env(PEA_CHANNEL)}]
}

# SRAM rows from the south
set places [memory_row_places $core_left $core_bottom $core_width]
set memories 0
dict for {name place} $places {
    if {$name in {passage feeder channels}} continue
    lassign $place x y orientation
    fix_macro [$block findInst $name] $x $y $orientation
    incr memories
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        utl::error FLW 965 "[$inst getName] is in no memory row"
    }
}

# halos and tile channels
set halo [expr {round($::env(PEA_MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$die xMin], [$box xMin] - $halo)}] \
        [expr {max([$die yMin], [$box yMin] - $halo)}] [expr {min([$die xMax], [$box xMax] + $halo)}] \
        [expr {min([$die yMax], [$box yMax] + $halo)}]
}
set x [[[$block findInst [lindex $tiles 0]] getBBox] xMax]
foreach name [lrange $tiles 1 end] {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block $x [$box yMin] [$box xMin] [$box yMax]
    set x [$box xMax]
}
utl::info FLW 966 [format "%d tiles and %d memories placed; centre passage %.2f to %.2f um" \
    [llength $tiles] $memories {*}[dict get $places passage]]
