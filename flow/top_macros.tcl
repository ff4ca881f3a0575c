# Macro placement

source $::env(PEA_FLOW)/column_macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set centre [expr {$die_width / 2}]

# tiles along the north, in R0
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pea_tile"} continue
    $inst getName
}]]
set master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(PEA_CHANNEL)
set row_width [expr {[llength $tiles] * $tile_width + ([llength $tiles] - 1) * $channel}]
set x [column_up [expr {$centre - $row_width / 2}] $::column_site]
set tile_y [expr {floor(($core_top - $tile_height) / 3.78) * 3.78}]
foreach name $tiles {
    column_fix [$block findInst $name] $x $tile_y R0
    set x [expr {$x + $tile_width + $channel}]
}

# memory columns either side of the centre gap
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_slice(\d+)\.u_(bank0|coef|bank1)\.} [$inst getName] -> slice kind]} {
        dict set slices $slice $kind [$inst getName]
    }
}
set count [dict size $slices]
set column [column_width [[[$block findInst [dict get $slices 0 bank0]] getMaster] getName] \
    [[[$block findInst [dict get $slices 0 coef]] getMaster] getName]]
set gap $::env(PEA_CENTRE_GAP)
set memory_gap $::env(PEA_MEMORY_GAP)
foreach slice [lsort -integer [dict keys $slices]] {
    if {$slice < $count / 2} {
        set left [expr {$centre - $gap / 2 - ($count / 2 - $slice) * ($column + $memory_gap) + $memory_gap}]
    } else {
        set left [expr {$centre + $gap / 2 + ($slice - $count / 2) * ($column + $memory_gap)}]
    }
    set left [column_up $left $::column_site]
    place_memory_column [dict get $slices $slice bank0] [dict get $slices $slice coef] \
        [dict get $slices $slice bank1] $left $core_bottom $::env(PEA_FOOT_BAND)
}

# keep-outs, halos and tile channels
set halo $::env(PEA_MACRO_HALO)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$die xMin], [$box xMin] - round($halo * $dbu))}] \
        [expr {max([$die yMin], [$box yMin] - round($halo * $dbu))}] \
        [expr {min([$die xMax], [$box xMax] + round($halo * $dbu))}] \
        [expr {min([$die yMax], [$box yMax] + round($halo * $dbu))}]
}
set x [[[$block findInst [lindex $tiles 0]] getBBox] xMax]
foreach name [lrange $tiles 1 end] {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block $x [$box yMin] [$box xMin] [$box yMax]
    set x [$box xMax]
}
utl::info FLW 912 "[llength $tiles] tiles and [expr {3 * $count}] memories placed"
