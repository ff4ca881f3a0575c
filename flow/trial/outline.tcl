# Trial outline
source $::env(PEA_FLOW)/column_macros.tcl

set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_(bank0|coef|bank1)\.} [$inst getName] -> kind]} {
        dict set memories $kind [[$inst getMaster] getName]
    }
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set bank_master [$db findMaster [dict get $memories bank0]]
set coef_master [$db findMaster [dict get $memories coef]]
set bank_length [expr {[$bank_master getWidth] / double($dbu)}]
set coef_height [expr {[$coef_master getHeight] / double($dbu)}]

set row_height 3.78
set margin_x [expr {10 * $::column_site}]
set margin_y $row_height
set die_width [expr {[column_width [$bank_master getName] [$coef_master getName]] + 2 * $margin_x}]

# rows up to the strip above the banks
set bank_bottom [column_up [expr {$margin_y + $coef_height + $::env(PEA_FOOT_BAND)}] $::column_track]
set bank_top [expr {$bank_bottom + $bank_length}]
set rows [expr {int(ceil(($bank_top + $::env(PEA_NORTH_STRIP) - $margin_y) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
utl::info FLW 934 [format "trial outline %.2f x %.2f um" $die_width $die_height]
