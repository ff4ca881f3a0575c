# Memory column of one slice

# Neighbouring memories keep 3.2 um apart for the p-well between their
# buried n-layers (NBL.c), rounded up to the site grid across the column and
# the Metal3 tracks up it.
set ::column_site 0.48
set ::column_track 0.42
set ::column_nbl_gap 3.2

proc column_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc column_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc column_fix {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# column width in microns
proc column_width {bank_master coef_master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set db [ord::get_db]
    set bank [expr {[[$db findMaster $bank_master] getHeight] / double($dbu)}]
    set coef [expr {[[$db findMaster $coef_master] getWidth] / double($dbu)}]
    set gap [column_up $::column_nbl_gap $::column_site]
    expr {2 * [column_up $bank $::column_site] + [column_up $coef $::column_site] + 2 * $gap}
}

# Bank 0 stands west in R90 and bank 1 east in MXR90, so both pin edges face
# the middle with bit 0 at the foot.
# The banks start a foot band above the coefficient bank, so the side wires
# can pass under them.
proc place_memory_column {bank0 coef bank1 left bottom {band 0}} {
    set block [ord::get_db_block]
    set names [list $bank0 $coef $bank1]
    foreach name $names {
        if {[$block findInst $name] eq "NULL"} {
            error "memory column: no instance $name"
        }
    }
    lassign [lmap name $names {$block findInst $name}] bank0_inst coef_inst bank1_inst
    lassign [column_size $bank0_inst] bank_length bank_depth
    lassign [column_size $coef_inst] coef_width coef_height
    set gap_x [column_up $::column_nbl_gap $::column_site]
    set gap_y [expr {max($band, $::column_nbl_gap)}]

    set bank_width [column_up $bank_depth $::column_site]
    set coef_x [expr {$left + $bank_width + $gap_x}]
    set bank1_x [expr {$coef_x + [column_up $coef_width $::column_site] + $gap_x
        + $bank_width - $bank_depth}]
    set bank_y [column_up [expr {$bottom + $coef_height + $gap_y}] $::column_track]

    column_fix $coef_inst $coef_x $bottom MX
    column_fix $bank0_inst $left $bank_y R90
    column_fix $bank1_inst $bank1_x $bank_y MXR90
    utl::info FLW 930 [format "memory column at %.2f %.2f: banks at y %.2f, coefficient bank at x %.2f" \
        $left $bottom $bank_y $coef_x]
    return [list $bank_y [expr {$bank_y + $bank_length}]]
}
