# Top outline: the memory row, the feeder band and the tile row, stacked
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_height [expr {[[$db findMaster pea_tile] getHeight] / double($dbu)}]
set sram_height [expr {[[$db findMaster RM_IHPSG13_1P_256x64_c2_bm_bist] getHeight] / double($dbu)}]

set row_height 3.78
set site_width 0.48
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width $::env(PEA_DIE_WIDTH)

# The band is rounded up to whole rows above the memories.
set rows [expr {int(ceil(($sram_height + $::env(PEA_FEEDER_BAND) + $tile_height) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
utl::info FLW 911 [format "top outline %.2f x %.2f um, tile %.2f um and memories %.2f um high" \
    $die_width $die_height $tile_height $sram_height]

source $::env(PEA_FLOW)/top_links.tcl
