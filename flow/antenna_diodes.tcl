# Antenna diodes where a net enters a hardened block

# diode at x y, in microns
proc antenna_diode {net x y name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x * $dbu)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y * $dbu)))}]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# port pin centre, in microns
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Diode names keep to plain characters so that parasitics files keep them as
# written.
proc diode_name {text} {
    return "antenna_[regsub -all {[^A-Za-z0-9_]+} $text _]"
}
