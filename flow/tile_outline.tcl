# Tile outline from the cell area at the target utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Flops count at their scan twins' size, so the utilization holds after the
# swap.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set row_height 3.78
set site_width 0.48
set margin_x [expr {10 * $site_width}]
set margin_y $row_height

set die_width $::env(PEA_TILE_WIDTH)
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set rows [expr {int(ceil($area / $::env(PEA_UTILIZATION) / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 901 [format "tile outline %.2f x %.2f um, %d rows, cell area %.0f um2 with scan flops" \
    $die_width $die_height $rows $area]
