# Decaps under new ECO cells
# The decaps fill most gaps, so a new buffer would be legalized at the next
# free sites, up to 60 um from where the repair put it (the tiles' clock
# spine came out 0.2 ns late that way). The decaps that a new cell overlaps,
# with one decap width to each side, are taken out before legalization.
proc clear_decaps {block known} {
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {20 * $dbu}]
    set reach [expr {round(3.36 * $dbu)}]
    set decaps {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend decaps "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
    }
    set removed 0
    set cleared 0
    foreach inst [$block getInsts] {
        if {[dict exists $known [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y0 [$box yMin]
        set y1 [$box yMax]
        incr cleared
        for {set column [expr {$x0 / $bin - 1}]} {$column <= $x1 / $bin} {incr column} {
            for {set row [expr {$y0 / $bin - 1}]} {$row <= $y1 / $bin} {incr row} {
                if {![dict exists $decaps "$column $row"]} continue
                set kept {}
                foreach decap [dict get $decaps "$column $row"] {
                    set other [$decap getBBox]
                    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
                        odb::dbInst_destroy $decap
                        incr removed
                    } else {
                        lappend kept $decap
                    }
                }
                dict set decaps "$column $row" $kept
            }
        }
    }
    utl::info FLW 974 "$removed decaps taken out under $cleared new cells"
}

# names of the cells before an ECO round
proc cell_names {block} {
    set names {}
    foreach inst [$block getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}
