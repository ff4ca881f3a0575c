# Trial pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set halo $::env(PEA_MACRO_HALO)

proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    }
    return $names
}

# the middle of the column and the foot band, from the memories
set middle_left 0
set middle_right $die_width
set band_top $die_height
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 MXR90}} continue
    set box [$inst getBBox]
    set band_top [expr {min($band_top, [$box yMin] / double($dbu))}]
    if {[$box xMin] < [$die xMax] / 2} {
        set middle_left [expr {max($middle_left, [$box xMax] / double($dbu))}]
    } else {
        set middle_right [expr {min($middle_right, [$box xMin] / double($dbu))}]
    }
}

# Side pins alternate between Metal3 and Metal5 on neighbouring tracks, so
# each layer has a free track between two pins.
set track 0.42
set band_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach {x patterns} [list 0 {bus_in_* chain_west_in* chain_west_out* bcast_in* train_in_*} \
    $die_width {bus_out_* chain_east_in* chain_east_out* bcast_out* train_out_*}] {
    set names [port_bits $patterns]
    set span [expr {[llength $names] * $track}]
    set room [expr {$band_top - $halo - $band_bottom}]
    if {$span > $room} {
        utl::error FLW 935 "[llength $names] side pins need $span um, the foot band has $room um"
    }
    set y [expr {ceil(($band_bottom + ($room - $span) / 2) / $track) * $track}]
    set index 0
    foreach name $names {
        set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $track}]
        incr index
    }
}

# north pins on Metal2, clk at the centre
set pitch 0.48
set north [port_bits {config_* decoded_* rst_n scan_en cfg_* issue_* feed_* res_*}]
set left [expr {$middle_left + $halo + 4}]
set right [expr {$middle_right - $halo - 4}]
set spacing [expr {floor(($right - $left) / ([llength $north] + 1) / $pitch) * $pitch}]
set x [expr {ceil($left / $pitch) * $pitch}]
set clk_index [expr {[llength $north] / 2}]
set index 0
foreach name [linsert $north $clk_index clk] {
    place_pin -pin_name $name -layer Metal2 -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $spacing}]
    incr index
}
utl::info FLW 936 "[llength $north] north pins [format %.2f $spacing] um apart"
