# Compact top outline: the tile row's width, the SRAM rows and feeder band
source $::env(PEA_FLOW)/memory_rows.tcl

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile [$db findMaster pea_tile]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]

set margin_x [expr {10 * $::memory_site}]
set margin_y $::memory_row_pitch
set width [expr {4 * $tile_width + 3 * $::env(PEA_CHANNEL)}]
set places [memory_row_places $margin_x $margin_y $width]

lassign [dict get $places passage] west east
if {$east - $west < $::env(PEA_CENTRE_GAP) + 2 * $::env(PEA_MACRO_HALO) - 1e-6} {
    utl::error FLW 963 [format "centre passage %.2f um wide, under %s um of cells" [expr {$east - $west}] \
        $::env(PEA_CENTRE_GAP)]
}

# tiles flush with the core top, above the feeder band
set tile_y [expr {[dict get $places feeder] + $::env(PEA_FEEDER_ROWS) * $::memory_row_pitch}]
set core_top [expr {$tile_y + $tile_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$core_top + $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] $core_top]
utl::info FLW 964 [format "compact outline %.2f x %.2f um (%.4f mm2), centre passage %.2f um, tiles at y %.2f" \
    $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$east - $west}] $tile_y]

source $::env(PEA_FLOW)/top_links.tcl
