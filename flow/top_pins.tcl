# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# side pins on Metal3 at the foot band
set band_low 0
set band_high $die_height
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "pea_tile"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {R90 MXR90 R270 MYR90}} {
        set band_high [expr {min($band_high, [$box yMin] / double($dbu))}]
    } else {
        set band_low [expr {max($band_low, [$box yMax] / double($dbu))}]
    }
}
set track 0.42
foreach {side x patterns} [list west 0 {s_axis_*} east $die_width {m_axis_*}] {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[port_bits $pattern]
    }
    set y [expr {round((($band_low + $band_high) / 2 - [llength $names] * $track) / $track) * $track}]
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + 2 * $track}]
    }
}

# south pins on Metal2, clk in the middle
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
set reach [expr {$::env(PEA_CENTRE_GAP) / 2 - $::env(PEA_MACRO_HALO) - 4}]
place_pin -pin_name clk -layer Metal2 -location [list $centre 0] -force_to_die_boundary
set spacing [expr {$reach / ([llength $west] + 1)}]
set x [expr {$centre - $reach}]
foreach name $west {
    place_pin -pin_name $name -layer Metal2 -location [list [expr {round($x / $pitch) * $pitch}] 0] -force_to_die_boundary
    set x [expr {$x + $spacing}]
}
set spacing [expr {$reach / ([llength $east] + 1)}]
set x [expr {$centre + $spacing}]
foreach name $east {
    place_pin -pin_name $name -layer Metal2 -location [list [expr {round($x / $pitch) * $pitch}] 0] -force_to_die_boundary
    set x [expr {$x + $spacing}]
}

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
        utl::error FLW 913 "port [$bterm getName] has no place"
    }
}
