# Top outline
source $::env(PEA_FLOW)/column_macros.tcl

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile [$db findMaster pea_tile]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set bank RM_IHPSG13_1P_256x64_c2_bm_bist
set coef RM_IHPSG13_1P_256x32_c2_bm_bist
set bank_length [expr {[[$db findMaster $bank] getWidth] / double($dbu)}]
set coef_height [expr {[[$db findMaster $coef] getHeight] / double($dbu)}]

set row_height 3.78
set margin_x [expr {10 * $::column_site}]
set margin_y $row_height

# width with the centre gap for the south pins
set column [column_width $bank $coef]
set columns [expr {4 * $column + 2 * $::env(PEA_MEMORY_GAP) + $::env(PEA_CENTRE_GAP)}]
set tile_row [expr {4 * $tile_width + 3 * $::env(PEA_CHANNEL)}]
set die_width [column_up [expr {max($columns, $tile_row) + 2 * $margin_x}] $::column_site]

# height in whole rows
set stack [expr {$coef_height + $::env(PEA_FOOT_BAND) + $bank_length + $::env(PEA_FEEDER_BAND) + $tile_height}]
set rows [expr {int(ceil($stack / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
utl::info FLW 911 [format "top outline %.2f x %.2f um, columns %.2f um and tile row %.2f um wide" \
    $die_width $die_height $columns $tile_row]

source $::env(PEA_FLOW)/top_links.tcl
