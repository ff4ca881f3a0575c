# Tile pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# switch links on Metal3
# A bit leaves one tile and enters the next at the same height, so sw_w_in
# shares a track with sw_e_out and sw_w_out with sw_e_in.
set track 0.42
set bits 80
set half_tracks [expr {int($die_height / 2 / $track)}]
set step [expr {max(1, $half_tracks / (2 * $bits + 2))}]
set group_tracks [expr {2 * $bits * $step}]
foreach row {0 1} {
    set first [expr {($row == 0 ? $half_tracks : 0) + ($half_tracks - $group_tracks) / 2}]
    for {set bit 0} {$bit < $bits} {incr bit} {
        set index [expr {$row * $bits + $bit}]
        set y_in [expr {($first + 2 * $bit * $step) * $track}]
        set y_out [expr {($first + (2 * $bit + 1) * $step) * $track}]
        place_pin -pin_name "sw_w_in\[$index\]" -layer Metal3 -location [list 0 $y_in] -force_to_die_boundary
        place_pin -pin_name "sw_e_out\[$index\]" -layer Metal3 -location [list $die_width $y_in] -force_to_die_boundary
        place_pin -pin_name "sw_w_out\[$index\]" -layer Metal3 -location [list 0 $y_out] -force_to_die_boundary
        place_pin -pin_name "sw_e_in\[$index\]" -layer Metal3 -location [list $die_width $y_out] -force_to_die_boundary
    }
}

# south edge on Metal2, clk at the centre
set west {}
foreach pattern {scan_in* feed_sample* feed_coef* issue_* cfg_* rst_n scan_en scan_mode} {
    lappend west {*}[port_bits $pattern]
}
set east {}
foreach pattern {feed_bcast* res_valid* res_data* scan_out*} {
    lappend east {*}[port_bits $pattern]
}

set pitch 0.48
set end_gap 20.0
set centre [expr {round($die_width / 2 / $pitch) * $pitch}]
place_pin -pin_name clk -layer Metal2 -location [list $centre 0] -force_to_die_boundary
set spacing [expr {($centre - 2 * $end_gap) / [llength $west]}]
set x $end_gap
foreach name $west {
    place_pin -pin_name $name -layer Metal2 -location [list [expr {round($x / $pitch) * $pitch}] 0] -force_to_die_boundary
    set x [expr {$x + $spacing}]
}
set spacing [expr {($die_width - $centre - 2 * $end_gap) / [llength $east]}]
set x [expr {$centre + $end_gap + $spacing}]
foreach name $east {
    place_pin -pin_name $name -layer Metal2 -location [list [expr {round($x / $pitch) * $pitch}] 0] -force_to_die_boundary
    set x [expr {$x + $spacing}]
}

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
        utl::error FLW 906 "port [$bterm getName] has no place"
    }
}
