# Antenna diodes on nets that cross into a hardened block, whose abstract
# carries no antenna values, so that the router's own check can't see them

# A diode on the net, placed at x y (microns) for the legalizer to settle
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

# Centre of a port's first pin, in microns
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Name for a diode from a pin or port name, in plain characters, so that
# parasitics files keep it as written
proc diode_name {text} {
    return "antenna_[regsub -all {[^A-Za-z0-9_]+} $text _]"
}
