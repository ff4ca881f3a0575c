# Compact top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

proc port_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# stream pins on Metal3 at the middle of the feeder band
set band_low 0
set band_high [expr {[$die dy] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "pea_tile"} {
        set band_high [expr {min($band_high, [$box yMin] / double($dbu))}]
    } else {
        set band_low [expr {max($band_low, [$box yMax] / double($dbu))}]
    }
}
set track 0.42
foreach {side x pattern} [list west 0 {s_axis_*} east $die_width {m_axis_*}] {
    set names [port_bits $pattern]
    set y [expr {round((($band_low + $band_high) / 2 - [llength $names] * $track) / $track) * $track}]
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + 2 * $track}]
    }
}

# south pins on Metal2 in the centre passage, clk in the middle
set west {}
foreach pattern {op_data* op_valid op_ready rst_n} {
    lappend west {*}[port_bits $pattern]
}
set east {}
foreach pattern {clk_ring rst_ring_n ring_* scan_en scan_mode scan_in* scan_out*} {
    lappend east {*}[port_bits $pattern]
}
set pitch 0.48
set centre [expr {round($die_width / 2 / $pitch) * $pitch}]
set reach [expr {$::env(PEA_CENTRE_GAP) / 2 - 4}]
place_pin -pin_name clk -layer Metal2 -location [list $centre 0] -force_to_die_boundary
foreach {names from to} [list $west [expr {$centre - $reach}] $centre $east $centre [expr {$centre + $reach}]] {
    set spacing [expr {($to - $from) / ([llength $names] + 1)}]
    set x [expr {$from + $spacing}]
    foreach name $names {
        place_pin -pin_name $name -layer Metal2 -location [list [expr {round($x / $pitch) * $pitch}] 0] \
            -force_to_die_boundary
        set x [expr {$x + $spacing}]
    }
}

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
        utl::error FLW 913 "port [$bterm getName] has no place"
    }
}
