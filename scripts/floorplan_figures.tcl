# Tile utilization or top channel widths from a DEF

foreach name {PEA_DEF PEA_LEFS PEA_ROLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 2
    }
}
foreach path [concat $::env(PEA_LEFS) $::env(PEA_DEF)] {
    if {![file readable $path]} {
        puts "FAIL  missing $path"
        exit 2
    }
}
foreach lef $::env(PEA_LEFS) {
    read_lef $lef
}
read_def $::env(PEA_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set role $::env(PEA_ROLE)
set source [file tail $::env(PEA_DEF)]

if {[info exists ::env(PEA_FAULT)] && $::env(PEA_FAULT) ne ""} {
    puts "note  fault applied: $::env(PEA_FAULT)"
    source $::env(PEA_FAULT)
}

if {$role eq "top"} {
    set limit $::env(PEA_CHANNEL_LIMIT)
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "pea_tile"} {
            set box [$inst getBBox]
            lappend tiles [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
                [expr {[$box yMin] / $dbu}] [$inst getName]]
        }
    }
    if {[llength $tiles] != 4} {
        puts "FAIL  channels: $source holds [llength $tiles] tiles, not 4"
        exit 1
    }
    set tiles [lsort -real -index 0 $tiles]
    set failures 0
    foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
        set width [expr {[lindex $east 0] - [lindex $west 1]}]
        set good [expr {$width > 0 && $width <= $limit && [lindex $east 2] == [lindex $west 2]}]
        incr failures [expr {!$good}]
        puts [format "%s  channel %s to %s: %.2f um (at most %.0f um)%s" [expr {$good ? "pass" : "FAIL"}] \
            [lindex $west 3] [lindex $east 3] $width $limit \
            [expr {[lindex $east 2] == [lindex $west 2] ? "" : ", tiles not in one row"}]]
    }
    puts "[expr {$failures ? "FAIL" : "PASS"}]  channels between tiles ($source)"

    # The top's rows have no limit of their own; the outline is sign-off's
    # goal.
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [$box dx] * double([$box dy]) / $dbu / $dbu}]
    }
    set area 0.0
    set spares 0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNATIE}
            || [regexp {_(fill|decap)_} [$master getName]]} continue
        set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        set area [expr {$area + $cell_area}]
        if {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + $cell_area}]
        }
    }
    if {$rows <= 0} {
        puts "FAIL  top rows: $source holds no rows"
        exit 1
    }
    puts [format "INFO  top row utilization (%s): %.0f um2 of cells in %.0f um2 of rows, %.1f%%" \
        $source $area $rows [expr {100 * $area / $rows}]]
    puts [format "info  spare cells of the top: %d, %.0f um2 (%.2f points of its rows), counted above" \
        $spares $spare_area [expr {100 * $spare_area / $rows}]]
    exit [expr {$failures ? 1 : 0}]
}

# standard cells without fill, decap and taps
set area 0.0
set count 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNATIE}
        || [regexp {_(fill|decap)_} [$master getName]]} {
        continue
    }
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    incr count
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + $cell_area}]
    }
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set utilization [expr {$area / ($core_width * $core_height)}]
set rows [llength [$block getRows]]
set row_height [expr {$core_height / max(1, $rows)}]
set summary [format "%d cells, %.0f um2 in a core of %.2f x %.2f um (%d rows): %.1f%%" \
    $count $area $core_width $core_height $rows [expr {100 * $utilization}]]

if {$role eq "floorplan"} {
    # The outline comes from the synthesized area at the floorplan figure,
    # and the target is judged on the final tile.
    puts [format "INFO  tile utilization at floorplan (%s): %s, the outline's figure %.0f%%" \
        $source $summary [expr {100 * $::env(PEA_UTILIZATION)}]]
    exit 0
}

# final tile within one point of the target
set target $::env(PEA_UTILIZATION)
set good [expr {abs($utilization - $target) <= 0.01 + 1e-9}]
puts [format "%s  tile utilization (%s): %s, target %.0f%% within one point" \
    [expr {$good ? "PASS" : "FAIL"}] $source $summary [expr {100 * $target}]]
puts [format "info  spare cells of the tile: %d, %.0f um2 (%.2f points), counted above" \
    $spares $spare_area [expr {100 * $spare_area / ($core_width * $core_height)}]]
exit [expr {$good ? 0 : 1}]
