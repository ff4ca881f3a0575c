# Macro placement: tiles along the north, memories along the south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set centre [expr {$die_width / 2}]
set grid_x 0.48
set grid_y 0.42

proc on_grid {value grid} {
    expr {round($value / $grid) * $grid}
}

proc size_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc fix {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Tiles: R0, so that the switch pins of neighbours face each other across a
# channel, with their tops on the core's top edge.
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pea_tile"} continue
    $inst getName
}]]
lassign [size_of [lindex $tiles 0]] tile_width tile_height
set channel $::env(PEA_CHANNEL)
set row_width [expr {[llength $tiles] * $tile_width + ([llength $tiles] - 1) * $channel}]
set x [on_grid [expr {$centre - $row_width / 2}] $grid_x]
set tile_y [on_grid [expr {$core_top - $tile_height}] 3.78]
if {$tile_y + $tile_height > $core_top} {
    set tile_y [expr {$tile_y - 3.78}]
}
foreach name $tiles {
    fix $name $x $tile_y R0
    set x [expr {$x + $tile_width + $channel}]
}

# Memories: MX, so that their pins face the feeder band, ordered bank 0,
# coefficient bank, bank 1 under each tile, with a gap at the centre for the
# south pins.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "pea_tile"
        && [regexp {u_slice(\d+)\.u_(bank0|coef|bank1)\.} [$inst getName] -> slice kind]} {
        dict set slices $slice $kind [$inst getName]
    }
}
# Each memory takes its width rounded up to the site grid.
proc footprint {name grid} {
    expr {ceil([lindex [size_of $name] 0] / $grid) * $grid}
}
# Neighbouring memories keep a gap, since the kit's rules want 3.2 um of
# p-well between the buried n-layers of two macros (NBL.c); the halos below
# cover it.
set memory_gap $::env(PEA_MEMORY_GAP)
set slice_width 0.0
foreach kind {bank0 coef bank1} {
    set slice_width [expr {$slice_width + [footprint [dict get $slices 0 $kind] $grid_x] + $memory_gap}]
}
set gap $::env(PEA_CENTRE_GAP)
set count [dict size $slices]
foreach slice [lsort -integer [dict keys $slices]] {
    if {$slice < $count / 2} {
        # the gap after the last memory of the west half is the centre gap's
        set x [expr {$centre - $gap / 2 - ($count / 2 - $slice) * $slice_width + $memory_gap}]
    } else {
        set x [expr {$centre + $gap / 2 + ($slice - $count / 2) * $slice_width}]
    }
    foreach kind {bank0 coef bank1} {
        set name [dict get $slices $slice $kind]
        set x [on_grid $x $grid_x]
        fix $name $x $core_bottom MX
        set x [expr {$x + [footprint $name $grid_x] + $memory_gap}]
    }
}

# Keep-outs: a halo round every macro, and the channels between tiles, which
# carry only the switch wires.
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
