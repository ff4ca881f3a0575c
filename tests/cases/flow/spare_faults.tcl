# Four faults for the spare report: an untied input, an unclocked flop,
# a missing group and a group moved out of its grid point's reach
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

[[$block findInst spare_03_nand2_0] findITerm A] disconnect

foreach inst [$block getInsts] {
    if {[string match spare_*_dff [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        puts "fault: [$inst getName]/CLK disconnected"
        break
    }
}

foreach inst [$block getInsts] {
    if {[string match spare_07_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

foreach inst [$block getInsts] {
    if {[string match spare_10_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 150 * $dbu}] $y
    }
}
