# Shape study figures of a globally routed compact top: row utilization,
# layer use over the SRAM rows and in the passages, and the slow-corner
# paths that the outline moves
foreach name {PEA_ODB PEA_SDC PEA_LIBS PEA_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 2
    }
}
foreach library $::env(PEA_LIBS) {
    read_liberty $library
}
read_db $::env(PEA_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# areas in um
proc um {value} {
    expr {$value / $::dbu}
}

set die [$block getDieArea]
puts [format "die %.2f x %.2f um, %.0f um2" [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}]]

# utilization of the top's rows, fill, decap and taps left out
set rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
}
set cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {_(fill|decap)_} [$master getName]]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "rows %.0f um2, cells %.0f um2, row utilization %.1f%%" $rows $cells [expr {100 * $cells / $rows}]]

# SRAM boxes and the centre passage
set memories {}
set band_top 0
set centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set passage_west 0
set passage_east [$die xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "pea_tile"} continue
    set box [$inst getBBox]
    lappend memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set band_top [expr {max($band_top, [$box yMax])}]
    if {[$box xMax] < $centre} {
        set passage_west [expr {max($passage_west, [$box xMax])}]
    } elseif {[$box xMin] > $centre} {
        set passage_east [expr {min($passage_east, [$box xMin])}]
    }
}
set passage [list $passage_west [[$block getCoreArea] yMin] $passage_east $band_top]

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$dx <= 0 || $dy <= 0} {
        return {0 0}
    }
    list $dx $dy
}

proc dict_get {values key} {
    expr {[dict exists $values $key] ? [dict get $values $key] : 0}
}

# Guide length along each layer's direction inside the rows and the passage,
# against the tracks that the area holds.
set tech [[ord::get_db] getTech]
set use {}
set guides 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        incr guides
        set layer [$guide getLayer]
        set name [$layer getName]
        if {$name ni {Metal5 TopMetal1}} continue
        set box [$guide getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        foreach memory $memories {
            lassign [overlap $rect $memory] dx dy
            dict set use $name,rows [expr {[dict_get $use $name,rows] + ($vertical ? $dy : $dx)}]
        }
        lassign [overlap $rect $passage] dx dy
        dict set use $name,passage [expr {[dict_get $use $name,passage] + ($vertical ? $dy : $dx)}]
    }
}
if {!$guides} {
    puts "FAIL  no global route guides in $::env(PEA_ODB)"
    exit 1
}
foreach name {Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    set pitch [expr {$name eq "TopMetal1" ? $::env(PEA_TOP_METAL1_PITCH) * $dbu : [$layer getPitch]}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    foreach {area boxes} [list rows $memories passage [list $passage]] {
        set capacity 0.0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set across [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
            set along [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
            set capacity [expr {$capacity + floor($across / $pitch) * $along}]
        }
        puts [format "%s over the %s: %.0f um of guides, %.1f%% of its tracks" $name $area \
            [um [dict_get $use $name,$area]] [expr {100 * [dict_get $use $name,$area] / max(1, $capacity)}]]
    }
}

# timing of the moved paths, slow corner, wires estimated from placement
set ::clock_tree_built 1
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc worst {label delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        puts "FAIL  $label: no path"
        return
    }
    set path [lindex $paths 0]
    puts [format "%-44s %s %7.3f ns  %s -> %s" $label $delay [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set sram_pins [get_pins -hierarchical */A_*]
proc sram_pins {pattern} {
    get_pins -quiet [lmap pin $::sram_pins {
        if {![string match $pattern [get_name $pin]]} continue
        get_full_name $pin
    }]
}

if {$::env(PEA_MODE) eq "func"} {
    # read registers: the loads of the SRAM outputs
    set readers {}
    foreach pin [sram_pins A_DOUT*] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            lappend readers [file dirname [get_full_name $load]]/CLK
        }
    }
    set tile_inputs [get_pins -quiet u_tile*/feed_*]
    worst "1 read register to tile feed pins" max -from [get_pins [lsort -unique $readers]] -to $tile_inputs
    worst "1 any path to tile feed pins" max -to $tile_inputs
    worst "2 slice address to SRAM A_ADDR" max -to [sram_pins A_ADDR*]
    worst "3 s_axis inputs" max -from [get_ports s_axis_*]
    worst "3 write data to SRAM A_DIN" max -to [sram_pins A_DIN*]
    worst "4 SRAM DOUT to read register" max -through [sram_pins A_DOUT*]
    worst "5 op_* inputs" max -from [get_ports op_*]
    worst "5 op_ready output" max -to [get_ports op_ready]
    worst "7 SRAM A_DIN hold" min -to [sram_pins A_DIN*]
    worst "7 SRAM A_ADDR hold" min -to [sram_pins A_ADDR*]
    worst "design" max
    worst "design" min
} else {
    worst "5 ring_update in shift" max -from [get_ports ring_update]
    worst "5 ring_* in shift" max -from [get_ports ring_*]
    worst "design" max
    worst "design" min
}
