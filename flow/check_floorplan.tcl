# Floorplan and scan targets on the placed layout, and the spare cells on the final one

set failures 0

proc check {passed text} {
    if {$passed} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# A group whose setting is missing or whose value doesn't parse stops with
# an error, and that error is counted as a failure.
proc guarded {title body} {
    if {[catch {uplevel #0 $body} message]} {
        check 0 "$title could not run: $message"
    }
}

# level settings from config.mk
# Make joins a line that ends in a backslash to the next one, so the file is
# read the same way before it is split.
set settings {}
set handle [open $::env(PEA_CONFIG)]
set text [regsub -all {\\\n[ \t]*} [read $handle] " "]
close $handle
foreach line [split $text "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}

proc setting {name} {
    if {![dict exists $::settings $name]} {
        check 0 "setting $name is present"
        return ""
    }
    dict get $::settings $name
}

proc required {name} {
    if {![dict exists $::settings $name] || [dict get $::settings $name] eq ""} {
        error "setting $name is missing"
    }
    dict get $::settings $name
}

proc required_number {name} {
    set value [required $name]
    if {![string is double -strict $value]} {
        error "setting $name is '$value', not a number"
    }
    return $value
}

# A level with spare cells (release 2.1) names its spare settings,
# flow/spares/LEVEL.mk, in PEA_SPARES, and PEA_DEF is then its final DEF.
set spare_level [expr {[info exists ::env(PEA_SPARES)] && $::env(PEA_SPARES) ne ""}]
set flow_dir [file dirname [file normalize [info script]]]

foreach lef $::env(PEA_LEFS) {
    read_lef $lef
}
read_def $::env(PEA_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {$value / double($::dbu)}
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]

# core edges
# The DEF gives the core only by its rows, and rows are cut under macros
# along the north, so the core top is the die top less the bottom margin.
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [expr {[um [$die yMax]] - ($core_bottom - [um [$die yMin]])}]

# cells
# Fill and decap cells stand only in a routed layout, on sites that the
# placed one left free, so they are not counted in the utilization.
set free_masters {}
foreach name {FILL_CELLS PEA_DECAP_CELLS} {
    if {[dict exists $settings $name]} {
        lappend free_masters {*}[dict get $settings $name]
    }
}
set macros {}
set cells {}
set cell_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isCore]} {
        lappend cells $inst
        if {[$master getName] ni $free_masters} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
    }
}
check [expr {![llength $unplaced]}] "every instance is placed [lrange $unplaced 0 4]"

# die side, layer and height of a port pin
proc pin_place {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set side none
    if {[$box xMin] <= 0} {
        set side west
    } elseif {[$box xMax] >= [$::die xMax]} {
        set side east
    } elseif {[$box yMin] <= 0} {
        set side south
    } elseif {[$box yMax] >= [$::die yMax]} {
        set side north
    }
    list $side [$layer getName] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc signal_ports {} {
    lmap bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }
}

# ports off their edge, layer or stretch
# A rule is a name pattern, a side, a layer and the stretch of that side
# (y on the side edges, x on the others); a port takes the first rule that
# matches its name.
proc port_faults {ports rules} {
    set wrong {}
    foreach bterm $ports {
        set name [$bterm getName]
        lassign [pin_place $bterm] side layer y x
        foreach {pattern want_side want_layer low high} $rules {
            if {[regexp $pattern $name]} break
        }
        set along [expr {$want_side in {west east} ? $y : $x}]
        if {$side ne $want_side || $layer ne $want_layer || $along < $low || $along > $high} {
            lappend wrong [format "%s (%s %s at %.2f %.2f)" $name $side $layer $x $y]
        }
    }
    return $wrong
}

# scan chain walk
# Buffers, hold delay cells and inverter pairs are followed to the next SCD
# pin, and at the top a tile is crossed from its scan_in to its scan_out pin.
proc chain_next {net} {
    set front [list [list $net 0]]
    set found {}
    while {[llength $front]} {
        set front [lassign $front head]
        lassign $head net inverted
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out} [$bterm getName]] && !$inverted} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            set pin_name [[$pin getMTerm] getName]
            if {$pin_name eq "SCD" && !$inverted} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend front [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend front [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } elseif {[regexp {^scan_in\[(\d+)\]$} $pin_name -> chain] && !$inverted} {
                lappend found [list tile $inst $chain]
            }
        }
        set front [lmap entry $front {
            if {[lindex $entry 0] eq "NULL"} continue
            set entry
        }]
    }
    return $found
}

proc follow_chain {net} {
    set flops {}
    set tiles {}
    while {1} {
        set found [chain_next $net]
        if {[llength $found] != 1} {
            return [list $flops $tiles "[llength $found] successors"]
        }
        lassign [lindex $found 0] kind object chain
        switch $kind {
            port {
                return [list $flops $tiles $object]
            }
            flop {
                lappend flops $object
                set net [[$object findITerm Q] getNet]
            }
            tile {
                lappend tiles "[$object getName]/$chain"
                set net [[$object findITerm "scan_out\[$chain\]"] getNet]
            }
        }
        if {$net eq "NULL" || [llength $flops] > 100000} {
            return [list $flops $tiles "an open output"]
        }
    }
}

# Returns, for each chain, the tile chains it passes and its own flops.
proc check_chains {count} {
    set seen 0
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set start [$::block findBTerm "scan_in\[$chain\]"]
        if {$start eq "NULL" || [$start getNet] eq "NULL"} {
            check 0 "scan chain $chain starts at scan_in\[$chain\]"
            continue
        }
        lassign [follow_chain [$start getNet]] flops tiles end
        check [expr {$end eq "scan_out\[$chain\]"}] \
            "scan chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ([llength $flops] flops, ended at '$end')"
        check [expr {[llength $flops] > 0}] "scan chain $chain holds flops"
        incr seen [llength $flops]
        dict set chains $chain tiles $tiles
        dict set chains $chain flops $flops
    }
    set scan_flops 0
    set plain_flops 0
    set spare_flops {}
    foreach inst $::cells {
        set master [[$inst getMaster] getName]
        if {$::spare_level && [string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
            lappend spare_flops [$inst getName]
        } elseif {[$inst findITerm SCD] ne "NULL"} {
            incr scan_flops
        } elseif {[regexp {^sg13g2_dfrbp} $master]} {
            incr plain_flops
        }
    }
    check [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops plain)"
    check [expr {$seen == $scan_flops}] "every scan flop is on a chain ($seen of $scan_flops)"
    if {$::spare_level} {
        puts "info  [llength $spare_flops] spare flops off the chains, held in reset with SCD and SCE low:\
            [lsort $spare_flops]"
    }
    return $chains
}

# top chains 0 to 7 through one tile chain each, chain 8 through none
proc check_tile_chains {chains} {
    for {set chain 0} {$chain < 9} {incr chain} {
        set want [expr {$chain < 8 ? [list "u_tile[expr {$chain / 2}]/[expr {$chain % 2}]"] : {}}]
        set found [expr {[dict exists $chains $chain tiles] ? [dict get $chains $chain tiles] : "no chain"}]
        check [expr {$found eq $want}] \
            "scan chain $chain passes through tile chains {$want}[expr {$found eq $want ? {} : " (found {$found})"}]"
    }
}

# clock port of a flop, back through buffers, inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return "an open clock"
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
                break
            }
        }
        if {$driver eq "NULL"} {
            return "an undriven net"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            return "[$cell getName] ($master)"
        }
    }
    return "a loop"
}

set gates [llength [lmap inst $cells {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set inst
}]]
check [expr {$gates > 0}] "clock gates sg13g2_slgcp_1 are in place ($gates)"

# supply wire layers
proc check_supply_layers {allowed} {
    set used {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    dict set used [$layer getName] 1
                }
            }
        }
    }
    set extra [lmap layer [dict keys $used] {
        if {$layer in $allowed} continue
        set layer
    }]
    check [expr {[dict size $used] > 0 && ![llength $extra]}] \
        "supply wires only on $allowed (found [lsort [dict keys $used]])"
}

proc check_supply_pins {want} {
    foreach name {VDD VSS} {
        set bterm [$::block findBTerm $name]
        set layers [expr {$bterm eq "NULL" ? {} : [lsort -unique [lmap pin [$bterm getBPins] {
            [[lindex [$pin getBoxes] 0] getTechLayer] getName
        }]]}]
        check [expr {$layers eq $want}] "supply pins of $name on $want ($layers)"
    }
}

# tiles and memories as boxes in um, west to east
proc macro_entries {} {
    set tiles {}
    set memories {}
    foreach inst $::macros {
        set box [$inst getBBox]
        set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
            [$inst getOrient] [[$inst getMaster] getName] [$inst getName]]
        if {[[$inst getMaster] getName] eq "pea_tile"} {
            lappend tiles $entry
        } else {
            lappend memories $entry
        }
    }
    list [lsort -real -index 0 $tiles] [lsort -real -index 0 $memories]
}

# tile row along the north, its top within reach of the core top
proc check_tile_row {tiles reach text} {
    check [expr {[llength $tiles] == 4}] "four tiles ([llength $tiles])"
    check [expr {[lsort -unique [lmap tile $tiles {lindex $tile 4}]] eq "R0"}] "tiles are R0"
    check [expr {[llength [lsort -unique [lmap tile $tiles {lindex $tile 1}]]] == 1
        && [lindex $tiles 0 3] <= $::core_top + 0.001 && [lindex $tiles 0 3] > $::core_top - $reach}] $text
    set channels [lmap left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
        expr {[lindex $right 0] - [lindex $left 2]}
    }]
    check [expr {[llength $channels] && [tcl::mathfunc::max {*}$channels] <= 20.0
        && [tcl::mathfunc::min {*}$channels] > 0}] "channels between tiles at most 20 um ($channels)"
}

# keep-outs in halos and channels
proc check_keepouts {tiles memories halo} {
    set zones [lmap entry [concat $tiles $memories] {
        lassign $entry x0 y0 x1 y1
        list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
    }]
    foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
        lappend zones [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
    }
    set intruders {}
    foreach inst $::cells {
        set box [$inst getBBox]
        set x0 [um [$box xMin]]
        set y0 [um [$box yMin]]
        set x1 [um [$box xMax]]
        set y1 [um [$box yMax]]
        foreach zone $zones {
            lassign $zone zx0 zy0 zx1 zy1
            if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    check [expr {![llength $intruders]}] "no cell within $halo um of a macro or in a channel [lrange $intruders 0 4]"
    check [expr {[llength [$::block getBlockages]] >= [llength $zones]}] \
        "placement blockages over halos and channels ([llength [$::block getBlockages]])"
}

set utilization [expr {($cell_area + [tcl::mathop::+ 0 {*}[lmap inst $macros {
    expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}
}]]) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
puts [format "info  die %.2f x %.2f um, utilization %.1f%%, %d cells, %d macros" \
    $die_width $die_height [expr {100 * $utilization}] [llength $cells] [llength $macros]]

if {$::env(PEA_LEVEL) eq "tile"} {
    # outline and utilization
    set width [setting PEA_TILE_WIDTH]
    set target [setting PEA_UTILIZATION]
    check [expr {abs($die_width - $width) < 0.01}] "tile width is $width um"
    check [expr {$utilization >= $target && $utilization <= $target + 0.10}] \
        [format "utilization %.1f%% lies between the target %.0f%% and ten points above" \
            [expr {100 * $utilization}] [expr {100 * $target}]]

    # routing layers
    check [expr {[setting MAX_ROUTING_LAYER] eq "Metal4"}] "tile routes up to Metal4"
    check_supply_layers {Metal1 Metal4 Metal5}
    check_supply_pins Metal5

    # pins
    set wrong {}
    foreach bterm [signal_ports] {
        set name [$bterm getName]
        lassign [pin_place $bterm] side layer y x
        if {[regexp {^sw_w_} $name]} {
            set want {west Metal3}
        } elseif {[regexp {^sw_e_} $name]} {
            set want {east Metal3}
        } else {
            set want {south Metal2}
        }
        if {[list $side $layer] ne $want} {
            lappend wrong "$name ($side $layer)"
        }
        dict set heights $name $y
    }
    check [expr {![llength $wrong]}] "switch pins on the side edges on Metal3, others on the south edge on Metal2 [lrange $wrong 0 4]"
    set unmatched {}
    for {set bit 0} {$bit < 160} {incr bit} {
        foreach {west east} {sw_w_in sw_e_out sw_w_out sw_e_in} {
            set a "$west\[$bit\]"
            set b "$east\[$bit\]"
            if {![dict exists $heights $a] || ![dict exists $heights $b]
                || abs([dict get $heights $a] - [dict get $heights $b]) > 0.001
                || ([dict get $heights $a] > $die_height / 2) != ($bit < 80)} {
                lappend unmatched $a
            }
        }
    }
    check [expr {![llength $unmatched]}] "switch bits at matching heights, row 0 north and row 1 south [lrange $unmatched 0 4]"

    check_chains 2
} elseif {$::env(PEA_LEVEL) eq "top"} {
    set centre [expr {$die_width / 2}]
    check [expr {$die_width * $die_height <= 7.0e6}] [format "die of %.3f mm2 within 7 mm2" \
        [expr {$die_width * $die_height / 1.0e6}]]

    # routing layers
    check [expr {[setting MAX_ROUTING_LAYER] eq "TopMetal1"}] "top routes up to TopMetal1"
    check_supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}
    check_supply_pins TopMetal2

    # macros
    lassign [macro_entries] tiles memories
    check_tile_row $tiles 3.78 "tiles in one row along the north"

    # memory columns, one a slice
    check [expr {[llength $memories] == 12}] "twelve memories ([llength $memories])"
    set columns {}
    foreach memory $memories {
        if {[regexp {u_slice(\d+)\.u_(bank0|coef|bank1)\.} [lindex $memory 6] -> slice kind]} {
            dict set columns $slice $kind $memory
        }
    }
    set wrong {}
    foreach slice {0 1 2 3} {
        if {![dict exists $columns $slice] || [dict size [dict get $columns $slice]] != 3} {
            lappend wrong "slice $slice incomplete"
            continue
        }
        lassign [dict get $columns $slice bank0] b0x0 b0y0 b0x1 b0y1 b0o
        lassign [dict get $columns $slice coef] cx0 cy0 cx1 cy1 co
        lassign [dict get $columns $slice bank1] b1x0 b1y0 b1x1 b1y1 b1o
        if {$b0o ne "R90" || $b1o ne "MXR90" || $co ne "MX"} {
            lappend wrong "slice $slice orientations $b0o $co $b1o"
        }
        if {abs($cy0 - $core_bottom) > 0.01 || $b0y0 <= $cy1 || $b1y0 <= $cy1 || $b0x1 > $cx0 || $b1x0 < $cx1} {
            lappend wrong "slice $slice arrangement"
        }
    }
    check [expr {![llength $wrong]}] "memory columns: bank 0 R90 west, bank 1 MXR90 east, coefficient bank MX at the foot [lrange $wrong 0 3]"
    if {[dict exists $columns 1 bank1] && [dict exists $columns 2 bank0]} {
        set low [lindex [dict get $columns 1 bank1] 2]
        set high [lindex [dict get $columns 2 bank0] 0]
        check [expr {$high - $low >= [setting PEA_CENTRE_GAP] - 1 && abs(($low + $high) / 2 - $centre) < 1}] \
            [format "gap of %.1f um at the centre between slices 1 and 2" [expr {$high - $low}]]
    }
    check [expr {[tcl::mathfunc::max {*}[lmap memory $memories {lindex $memory 3}]] < [lindex $tiles 0 1]}] \
        "feeder band between the memories and the tiles"

    check_keepouts $tiles $memories [setting PEA_MACRO_HALO]

    # pins
    set gap [setting PEA_CENTRE_GAP]
    set wrong [port_faults [signal_ports] [list \
        {^s_axis_} west Metal3 0 $die_height \
        {^m_axis_} east Metal3 0 $die_height \
        {} south Metal2 [expr {$centre - $gap / 2}] [expr {$centre + $gap / 2}]]]
    check [expr {![llength $wrong]}] "stream in west, stream out east, other pins south centre, on Metal3 and Metal2 [lrange $wrong 0 4]"

    check_tile_chains [check_chains 9]
} elseif {$::env(PEA_LEVEL) eq "compact"} {
    lassign [macro_entries] tiles memories
    set rows_in_def [$block getRows]
    set row_height [um [[[lindex $rows_in_def 0] getSite] getHeight]]
    set site_width [um [[[lindex $rows_in_def 0] getSite] getWidth]]
    puts [format "info  die %.3f mm2, core %.2f to %.2f um by %.2f to %.2f um" \
        [expr {$die_width * $die_height / 1.0e6}] $core_left $core_right $core_bottom $core_top]

    # outline and tiles
    guarded "core width" {
        set tile_row [expr {[lindex $tiles end 2] - [lindex $tiles 0 0]}]
        check [expr {$core_right - $core_left <= $tile_row + 1.0}] \
            [format "core of %.2f um no wider than the tile row of %.2f um plus 1 um" \
                [expr {$core_right - $core_left}] $tile_row]
    }
    guarded "tile row" {
        check_tile_row $tiles 0.01 [format "tiles in one row flush with the core top at y %.2f" $core_top]
    }

    # SRAM rows as listed
    # PEA_MEMORY_ROWS lists the rows from the south, ';' between rows and
    # '|' between a row's west half and its east half.
    guarded "SRAM rows" {
        set listed_rows {}
        foreach row_text [split [required PEA_MEMORY_ROWS] ";"] {
            set halves [split $row_text "|"]
            if {[llength $halves] != 2} {
                error "PEA_MEMORY_ROWS row '[string trim $row_text]' needs exactly one '|'"
            }
            lappend listed_rows [lmap half $halves {string trim $half}]
        }
        set orients [required PEA_MEMORY_ORIENTS]
        if {[llength $orients] != [llength $listed_rows]} {
            error "[llength $listed_rows] rows in PEA_MEMORY_ROWS but [llength $orients] in PEA_MEMORY_ORIENTS"
        }
        foreach orient $orients {
            if {$orient ni {MX R0}} {
                error "PEA_MEMORY_ORIENTS holds '$orient', not MX or R0"
            }
        }

        set placed {}
        foreach memory $memories {
            dict set placed [lindex $memory 6] $memory
        }
        set listed [concat {*}[concat {*}$listed_rows]]
        set listed [lmap stem $listed {string cat $stem .u_macro}]
        set missing [lmap name $listed {
            if {[dict exists $placed $name]} continue
            set name
        }]
        set unlisted [lmap name [dict keys $placed] {
            if {$name in $listed} continue
            set name
        }]
        check [expr {[llength $memories] == 12 && [llength $listed] == 12
            && [llength [lsort -unique $listed]] == 12 && ![llength $missing] && ![llength $unlisted]}] \
            "twelve memories, each listed once in PEA_MEMORY_ROWS ([llength $memories] placed,\
             [llength $listed] listed, missing {[lrange $missing 0 3]}, unlisted {[lrange $unlisted 0 3]})"
        if {[llength $missing]} {
            error "no memory [lindex $missing 0] in the layout"
        }

        # rows from the DEF, each {bottom top west east}
        set rows {}
        set wrong_y {}
        set wrong_orient {}
        set number 0
        foreach listed_row $listed_rows orient $orients {
            incr number
            set west [lmap stem [lindex $listed_row 0] {dict get $placed $stem.u_macro}]
            set east [lmap stem [lindex $listed_row 1] {dict get $placed $stem.u_macro}]
            set members [concat $west $east]
            if {![llength $members]} {
                error "row $number of PEA_MEMORY_ROWS is empty"
            }
            set ys [lsort -unique [lmap memory $members {format %.3f [lindex $memory 1]}]]
            if {[llength $ys] != 1} {
                lappend wrong_y "row $number at y $ys"
            }
            foreach memory $members {
                if {[lindex $memory 4] ne $orient} {
                    lappend wrong_orient "row $number [lindex $memory 6] [lindex $memory 4]"
                }
            }
            set bottom [tcl::mathfunc::min {*}[lmap memory $members {lindex $memory 1}]]
            set top [tcl::mathfunc::max {*}[lmap memory $members {lindex $memory 3}]]
            lappend rows [list $bottom $top $west $east]
        }
        set order_ok 1
        foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
            if {[lindex $upper 0] < [lindex $lower 1]} {
                set order_ok 0
            }
        }
        check [expr {![llength $wrong_y] && $order_ok}] \
            "SRAM rows each at one y, in order from the south (y [lmap row $rows {format %.2f [lindex $row 0]}])\
             [lrange $wrong_y 0 3]"
        check [expr {![llength $wrong_orient]}] \
            "SRAM row orientations $orients as PEA_MEMORY_ORIENTS [lrange $wrong_orient 0 3]"

        # halves against the centre passage
        set west_ends {}
        set east_ends {}
        foreach row $rows {
            lassign $row bottom top west east
            lappend west_ends {*}[lmap memory $west {lindex $memory 2}]
            lappend east_ends {*}[lmap memory $east {lindex $memory 0}]
        }
        if {![llength $west_ends] || ![llength $east_ends]} {
            error "no west or no east half in PEA_MEMORY_ROWS"
        }
        set passage_west [tcl::mathfunc::max {*}$west_ends]
        set passage_east [tcl::mathfunc::min {*}$east_ends]
        set wrong {}
        set number 0
        foreach row $rows {
            incr number
            lassign $row bottom top west east
            set by_x [lsort -real -index 0 $west]
            if {$by_x ne $west} {
                lappend wrong "row $number west half out of order"
            }
            if {[llength $west] && [lindex $west end 2] < $passage_west - $site_width} {
                lappend wrong [format "row %d west half ends at %.2f" $number [lindex $west end 2]]
            }
            set by_x [lsort -real -index 0 $east]
            if {$by_x ne $east} {
                lappend wrong "row $number east half out of order"
            }
            if {[llength $east] && [lindex $east 0 0] > $passage_east + $site_width} {
                lappend wrong [format "row %d east half starts at %.2f" $number [lindex $east 0 0]]
            }
        }
        check [expr {![llength $wrong]}] \
            [format "west halves in listed order up to the centre passage at %.2f, east halves from %.2f %s" \
                $passage_west $passage_east [lrange $wrong 0 3]]

        # spacing between memories
        set memory_spacing 3.2
        set closest {}
        foreach first $memories {
            foreach second $memories {
                if {[lindex $first 6] >= [lindex $second 6]} continue
                set dx [expr {max([lindex $first 0] - [lindex $second 2], [lindex $second 0] - [lindex $first 2])}]
                set dy [expr {max([lindex $first 1] - [lindex $second 3], [lindex $second 1] - [lindex $first 3])}]
                set apart [expr {max($dx, $dy)}]
                if {$closest eq "" || $apart < [lindex $closest 0]} {
                    set closest [list $apart [lindex $first 6] [lindex $second 6]]
                }
            }
        }
        check [expr {[lindex $closest 0] >= $memory_spacing - 0.001}] \
            [format "memories at least %.1f um apart (closest %.2f um, %s and %s)" $memory_spacing {*}$closest]
    }

    # channels between facing rows
    # Rows are counted over each stretch where memories of both rows stand
    # one above the other, so the free row ends are left out.
    proc row_pieces {x0 x1 y0 y1} {
        set pieces {}
        foreach row $::rows_in_def {
            set box [$row getBBox]
            set low [um [$box yMin]]
            set high [um [$box yMax]]
            if {$low < $y0 - 0.001 || $high > $y1 + 0.001} continue
            if {[um [$box xMax]] <= $x0 || [um [$box xMin]] >= $x1} continue
            dict lappend pieces [format %.3f $low] [list [um [$box xMin]] [um [$box xMax]]]
        }
        return $pieces
    }

    proc covered {spans x0 x1} {
        set reach $x0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span low high
            if {$low > $reach + 0.001} break
            set reach [expr {max($reach, $high)}]
        }
        expr {$reach >= $x1 - 0.001}
    }

    proc stretches {lower upper} {
        set stretches {}
        foreach below [concat [lindex $lower 2] [lindex $lower 3]] {
            foreach above [concat [lindex $upper 2] [lindex $upper 3]] {
                set x0 [expr {max([lindex $below 0], [lindex $above 0])}]
                set x1 [expr {min([lindex $below 2], [lindex $above 2])}]
                if {$x1 > $x0} {
                    lappend stretches [list $x0 $x1]
                }
            }
        }
        return $stretches
    }

    guarded "memory channels" {
        set wanted [required_number PEA_MEMORY_CHANNEL_ROWS]
        set number 0
        foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] \
            below [lrange $orients 0 end-1] above [lrange $orients 1 end] {
            incr number
            set y0 [lindex $lower 1]
            set y1 [lindex $upper 0]
            set pair [format "rows %d and %d (%s below %s, gap %.2f um)" $number [expr {$number + 1}] \
                $below $above [expr {$y1 - $y0}]]
            set stretches [stretches $lower $upper]
            if {![llength $stretches]} {
                check 0 "$pair have no memories one above the other"
                continue
            }
            if {$below eq "MX" && $above eq "R0"} {
                set counts [lmap stretch $stretches {
                    lassign $stretch x0 x1
                    set full 0
                    dict for {y spans} [row_pieces $x0 $x1 $y0 $y1] {
                        incr full [covered $spans $x0 $x1]
                    }
                    set full
                }]
                set fewest [tcl::mathfunc::min {*}$counts]
                check [expr {$fewest >= $wanted}] \
                    "$pair: channel of $fewest cell rows over the memories, at least $wanted"
            } elseif {$below eq "R0" && $above eq "MX"} {
                set found 0
                foreach stretch $stretches {
                    lassign $stretch x0 x1
                    incr found [dict size [row_pieces $x0 $x1 $y0 $y1]]
                }
                check [expr {$found == 0}] "$pair: no cell row between them ($found)"
            } else {
                check 0 "$pair: the rows do not face each other or stand back to back"
            }
        }
    }

    # centre passage and free row ends
    guarded "centre passage" {
        set halo [required_number PEA_MACRO_HALO]
        set gap [required_number PEA_CENTRE_GAP]
        set width [expr {$passage_east - $passage_west}]
        set wanted [expr {$gap + 2 * $halo}]
        check [expr {$width >= $wanted - 0.001}] \
            [format "centre passage %.2f um wide from %.2f to %.2f, at least %.2f" $width $passage_west $passage_east $wanted]
        set offset [expr {($passage_west + $passage_east) / 2 - ($core_left + $core_right) / 2}]
        check [expr {abs($offset) <= 10.0}] [format "centre passage centred within 10 um of the core centre (%.2f um)" $offset]

        set band_top [lindex $rows end 1]
        set inside [lmap entry [concat $tiles $memories] {
            lassign $entry x0 y0 x1 y1
            if {$x1 <= $passage_west || $x0 >= $passage_east || $y1 <= $core_bottom || $y0 >= $band_top} continue
            lindex $entry 6
        }]
        check [expr {![llength $inside]}] \
            [format "no macro in the centre passage through the %d rows, y %.2f to %.2f %s" \
                [llength $rows] $core_bottom $band_top [lrange $inside 0 3]]

        set longest_west [expr {$passage_west - [tcl::mathfunc::min {*}[lmap row $rows {
            expr {[llength [lindex $row 2]] ? [lindex $row 2 0 0] : $passage_west}
        }]]}]
        set longest_east [expr {[tcl::mathfunc::max {*}[lmap row $rows {
            expr {[llength [lindex $row 3]] ? [lindex $row 3 end 2] : $passage_east}
        }]] - $passage_east}]
        set ends {}
        set blocked {}
        set number 0
        foreach row $rows {
            incr number
            lassign $row bottom top west east
            set west_start [expr {[llength $west] ? [lindex $west 0 0] : $passage_west}]
            set east_end [expr {[llength $east] ? [lindex $east end 2] : $passage_east}]
            set free {}
            if {$passage_west - $west_start < $longest_west - 0.001} {
                lappend free [list west $core_left $west_start]
            }
            if {$east_end - $passage_east < $longest_east - 0.001} {
                lappend free [list east $east_end $core_right]
            }
            foreach end $free {
                lassign $end side x0 x1
                lappend ends [format "row %d %s %.2f um" $number $side [expr {$x1 - $x0}]]
                foreach entry $memories {
                    if {[lindex $entry 0] < $x1 && [lindex $entry 2] > $x0
                        && [lindex $entry 1] < $top && [lindex $entry 3] > $bottom} {
                        lappend blocked "[lindex $entry 6] in row $number $side"
                    }
                }
            }
        }
        check [expr {![llength $blocked]}] \
            "free ends of the shorter rows hold no macro ([expr {[llength $ends] ? [join $ends {, }] : {no row is shorter}}])\
             [lrange $blocked 0 3]"
    }

    # read registers at the memory pins
    guarded "read registers" {
        set halo [required_number PEA_MACRO_HALO]
        set reach [expr {3 * $row_height + $halo}]
        set registers 0
        set misplaced {}
        set number 0
        foreach row $rows {
            incr number
            lassign $row bottom top west east
            foreach memory [concat $west $east] {
                lassign $memory mx0 my0 mx1 my1 orient master name
                if {$orient eq "MX"} {
                    set edge $my1
                    set channel [expr {$number < [llength $rows] ? [list $top [lindex $rows $number 0]] : {}}]
                } else {
                    set edge $my0
                    set channel [expr {$number > 1 ? [list [lindex $rows $number-2 1] $bottom] : {}}]
                }
                foreach pin [[$block findInst $name] getITerms] {
                    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
                    foreach sink [[$pin getNet] getITerms] {
                        set flop [$sink getInst]
                        if {[[$sink getMTerm] getName] ne "D" || [$flop findITerm CLK] eq "NULL"} continue
                        incr registers
                        set box [$flop getBBox]
                        set y0 [um [$box yMin]]
                        set y1 [um [$box yMax]]
                        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
                        set distance [expr {$orient eq "MX" ? $y0 - $edge : $edge - $y1}]
                        set good [expr {$distance >= 0 && $distance < $reach - 0.001 && $x >= $mx0 && $x <= $mx1
                            && [llength $channel] && $y0 >= [lindex $channel 0] && $y1 <= [lindex $channel 1]}]
                        if {!$good} {
                            lappend misplaced [format "%s %.2f um from %s %s" [$flop getName] $distance \
                                [string map {.u_macro {}} $name] $orient]
                        }
                    }
                }
            }
        }
        check [expr {$registers > 0 && ![llength $misplaced]}] \
            [format "read registers within 3 rows (%.2f um) of their SRAM's pin edge, on its pin side in the channel\
                (%d registers, %d outside) %s" $reach $registers [llength $misplaced] [lrange $misplaced 0 3]]
    }

    # operation port and ring in the passage's foot
    guarded "operation port and ring" {
        set limit [expr {$core_bottom + ([required_number PEA_PORT_ROWS] + [required_number PEA_RING_ROWS]) * $row_height}]
        foreach {unit title} {u_op_port "operation port" u_ring ring} {
            set members 0
            set outside {}
            foreach inst $cells {
                if {![string match $unit.* [$inst getName]]} continue
                incr members
                set box [$inst getBBox]
                if {[um [$box xMin]] < $passage_west || [um [$box xMax]] > $passage_east
                    || [um [$box yMax]] > $limit + 0.001} {
                    lappend outside [$inst getName]
                }
            }
            check [expr {$members > 0 && ![llength $outside]}] \
                [format "%s cells (%s) in the centre passage below y %.2f (%d cells, %d outside) %s" \
                    $title $unit $limit $members [llength $outside] [lrange $outside 0 3]]
        }
    }

    guarded "keep-outs" {
        check_keepouts $tiles $memories [required_number PEA_MACRO_HALO]
    }

    # pin sides
    guarded "pins" {
        set band_low [tcl::mathfunc::max {*}[lmap memory $memories {lindex $memory 3}]]
        set band_high [tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 1}]]
        set stream {}
        set others {}
        foreach bterm [signal_ports] {
            if {[regexp {^[sm]_axis_} [$bterm getName]]} {
                lappend stream $bterm
            } else {
                lappend others $bterm
            }
        }
        set wrong [port_faults $stream [list \
            {^s_axis_} west Metal3 $band_low $band_high \
            {^m_axis_} east Metal3 $band_low $band_high]]
        check [expr {[llength $stream] && ![llength $wrong]}] \
            [format "pin sides: s_axis_* west and m_axis_* east on Metal3 in the feeder band, y %.2f to %.2f (%d pins) %s" \
                $band_low $band_high [llength $stream] [lrange $wrong 0 4]]
        set wrong [port_faults $others [list {} south Metal2 $passage_west $passage_east]]
        check [expr {[llength $others] && ![llength $wrong]}] \
            [format "pin sides: other signal pins south on Metal2 in the centre passage, x %.2f to %.2f (%d pins) %s" \
                $passage_west $passage_east [llength $others] [lrange $wrong 0 4]]
    }

    # routing layers and tracks
    guarded "routing layers" {
        set low [required MIN_ROUTING_LAYER]
        set high [required MAX_ROUTING_LAYER]
        check [expr {$low eq "Metal2" && $high eq "TopMetal1"}] "top routes on Metal2 to TopMetal1 ($low to $high)"
    }
    guarded "tracks" {
        set pitch [required_number PEA_TOP_METAL1_PITCH]
        set steps {}
        foreach grid [$block getTrackGrids] {
            set layer [[$grid getTechLayer] getName]
            for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
                dict lappend steps $layer x [um [lindex [$grid getGridPatternX $index] 2]]
            }
            for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
                dict lappend steps $layer y [um [lindex [$grid getGridPatternY $index] 2]]
            }
        }
        set wrong {}
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            set found [expr {[dict exists $steps $layer] ? [dict get $steps $layer] : {}}]
            if {[lsort -stride 2 $found] ne {x 0.48 y 0.42}} {
                lappend wrong "$layer {$found}"
            }
        }
        check [expr {![llength $wrong]}] "Metal1 to Metal5 tracks at 0.48 um in x and 0.42 um in y [lrange $wrong 0 4]"
        set found [expr {[dict exists $steps TopMetal1] ? [lsort -stride 2 [dict get $steps TopMetal1]] : {}}]
        check [expr {[llength $found] == 4 && [lindex $found 0] eq "x" && [lindex $found 2] eq "y"
            && abs([lindex $found 1] - $pitch) < 0.001 && abs([lindex $found 3] - $pitch) < 0.001}] \
            "TopMetal1 tracks in x and y at PEA_TOP_METAL1_PITCH of $pitch um (found {$found})"
    }
    check_supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}
    check_supply_pins TopMetal2

    # scan chains and their clocks
    guarded "scan chains" {
        set ends [lmap bterm [$block getBTerms] {
            if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
            $bterm getName
        }]
        check [expr {[llength $ends] == 18}] "nine scan chains ([llength $ends] scan_in and scan_out ports)"
        set chains [check_chains 9]
        check_tile_chains $chains
        set wrong {}
        dict for {chain entry} $chains {
            set want [expr {$chain < 8 ? "clk" : "clk_ring"}]
            set others 0
            set example ""
            foreach flop [dict get $entry flops] {
                set source [clock_source $flop]
                if {$source ne $want} {
                    incr others
                    set example "[$flop getName] on $source"
                }
            }
            if {$others} {
                lappend wrong "chain $chain: $others flops off $want, such as $example"
            }
        }
        check [expr {[dict size $chains] == 9 && ![llength $wrong]}] \
            "scan chains 0 to 7 clocked by clk and chain 8 by clk_ring [lrange $wrong 0 3]"
    }
} else {
    check 0 "PEA_LEVEL '$::env(PEA_LEVEL)' is tile, top or compact"
}

# spare cells
if {$spare_level} {
    source $flow_dir/spare_lib.tcl
    guarded "spare settings" {
        set spare_settings [spare_settings $::env(PEA_SPARES)]
        set spare_grid [spare_grid [dict get $spare_settings PEA_SPARE_BANDS] $dbu]
        if {![llength $spare_grid]} {
            error "PEA_SPARE_BANDS in $::env(PEA_SPARES) gives no grid point"
        }
    }
}

if {$spare_level && [info exists spare_grid]} {
    set kinds {}
    foreach entry [spare_group_cells 1] {
        dict set kinds {*}$entry
    }
    set points {}
    foreach point $spare_grid {
        dict set points [lindex $point 0] [lrange $point 1 2]
    }

    # spares by group and kind
    set spares {}
    set members {}
    set strays {}
    set diodes 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        lappend spares $inst
        set master [[$inst getMaster] getName]
        if {[regexp {^spare_antenna_\d+$} $name]} {
            incr diodes
            if {![string match sg13g2_antenna* $master]} {
                lappend strays "$name ($master, not a diode)"
            }
        } elseif {![regexp {^spare_(\d\d)_(\w+)$} $name -> group kind]
            || ![dict exists $points $group] || ![dict exists $kinds $kind]} {
            lappend strays "$name ($master) in no group of the grid"
        } elseif {[dict get $kinds $kind] ne $master} {
            lappend strays "$name is $master, not [dict get $kinds $kind]"
        } else {
            dict set members $group $kind $inst
        }
    }
    set spare_nets 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![string match spare_* $name]} continue
        incr spare_nets
        if {![regexp {^spare_(\d\d)_lo$} $name -> group] || ![dict exists $points $group]} {
            lappend strays "net $name"
        }
    }
    puts "info  spares: [llength $spares] cells, [dict size $members] groups, $diodes antenna diodes, $spare_nets tie nets"

    # groups on the grid
    # Cell centres are measured, with one row height of allowance, since the
    # stage counts its reach in whole rows and sites from the point's row.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach [expr {round(([dict get $spare_settings PEA_SPARE_FLOP_SPOT_REACH]
        + [dict get $spare_settings PEA_SPARE_GROUP_REACH]) * $dbu)}]
    set missing {}
    set far {}
    set farthest 0
    set flops 0
    dict for {group point} $points {
        lassign $point gx gy
        if {![dict exists $members $group]} {
            lappend missing [format "group %s at (%.2f, %.2f) missing" $group [um $gx] [um $gy]]
            continue
        }
        set lacking [lmap kind [dict keys $kinds] {
            if {$kind eq "dff" || [dict exists $members $group $kind]} continue
            set kind
        }]
        if {[llength $lacking]} {
            lappend missing "group $group lacks [join $lacking {, }]"
        }
        if {[dict exists $members $group dff]} {
            incr flops
        }
        dict for {kind inst} [dict get $members $group] {
            lassign [spare_centre $inst] x y
            set offset [expr {max(abs($x - $gx), abs($y - $gy))}]
            set farthest [expr {max($farthest, $offset)}]
            if {$offset > $reach + $row_height} {
                lappend far [format "%s %.2f um" [$inst getName] [um $offset]]
            }
        }
    }
    check [expr {![llength $missing]}] \
        "spare grid: each of the [dict size $points] grid points of PEA_SPARE_BANDS has its group of\
         [expr {[dict size $kinds] - 1}] cells ($flops with a flop as well) [lrange $missing 0 4]"
    check [expr {![llength $far]}] \
        [format "spare grid: every spare within %.0f um of its grid point in x and in y\
            (PEA_SPARE_FLOP_SPOT_REACH + PEA_SPARE_GROUP_REACH, farthest %.2f um) %s" \
            [um $reach] [um $farthest] [lrange $far 0 4]]

    # cells that look like spares
    # A cell with every output open, or with a pin on a spare_ net, is a
    # spare whatever its name.
    set unnamed {}
    foreach inst $cells {
        if {[string match spare_* [$inst getName]]} continue
        set outputs 0
        set open 0
        set on_spare_net 0
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                set on_spare_net 1
            }
            if {[$pin isOutputSignal]} {
                incr outputs
                if {$net eq "NULL"} {
                    incr open
                }
            }
        }
        if {$on_spare_net || ($outputs && $open == $outputs)} {
            lappend unnamed "[$inst getName] ([[$inst getMaster] getName])"
        }
    }
    check [expr {![llength $unnamed]}] \
        "spare prefix: every cell with all outputs open or a pin on a spare_ net is named spare_ [lrange $unnamed 0 4]"
    check [expr {[llength $spares] && ![llength $strays]}] \
        "spare prefix: every spare_ cell and net belongs to a group of the grid, or is a spare_antenna_ diode\
         [lrange $strays 0 4]"

    # ties and open outputs
    set tie_faults {}
    set tied 0
    dict for {group group_cells} $members {
        set low_name spare_${group}_lo
        set low [$block findNet $low_name]
        if {$low eq "NULL"} {
            lappend tie_faults "no net $low_name"
            continue
        }
        set drivers [lmap pin [$low getITerms] {
            if {![$pin isOutputSignal]} continue
            string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]
        }]
        if {$drivers ne [list spare_${group}_tielo/L_LO] || [llength [$low getBTerms]]} {
            lappend tie_faults "$low_name driven by {$drivers}"
        }
        foreach pin [$low getITerms] {
            set owner [[$pin getInst] getName]
            if {![string match spare_${group}_* $owner] && ![string match spare_antenna_* $owner]} {
                lappend tie_faults "$owner/[[$pin getMTerm] getName] on $low_name"
            }
        }
        dict for {kind inst} $group_cells {
            foreach pin [$inst getITerms] {
                set pin_name [[$pin getMTerm] getName]
                set net [$pin getNet]
                if {[$pin isInputSignal]} {
                    if {$kind eq "dff" && $pin_name eq "CLK"} continue
                    if {$net eq "NULL" || [$net getName] ne $low_name} {
                        lappend tie_faults "[$inst getName]/$pin_name [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
                    } else {
                        incr tied
                    }
                } elseif {[$pin isOutputSignal] && $kind ne "tielo" && $net ne "NULL"} {
                    lappend tie_faults "[$inst getName]/$pin_name drives [$net getName]"
                }
            }
        }
    }
    check [expr {$tied && ![llength $tie_faults]}] \
        "spare ties: every spare input but a flop's CLK on its group's spare_GG_lo from spare_GG_tielo, every other output\
         open ($tied inputs) [lrange $tie_faults 0 4]"

    # clocks of the spare flops
    # A leaf counts only if it clocks release registers (cells without a
    # GCLK pin), and it may carry at most 8 loads.
    set clock [dict get $spare_settings PEA_SPARE_CLOCK]
    set gate [dict get $spare_settings PEA_SPARE_CLOCK_GATE]
    set clock_faults {}
    dict for {group group_cells} $members {
        if {![dict exists $group_cells dff]} continue
        set inst [dict get $group_cells dff]
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            lappend clock_faults "[$inst getName]/CLK open"
            continue
        }
        lassign [spare_clock_path $net] source gates
        set registers 0
        set loads 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            incr loads
            set sink [$pin getInst]
            if {[[$pin getMTerm] getName] eq "CLK" && ![string match spare_* [$sink getName]]
                && [$sink findITerm GCLK] eq "NULL"} {
                incr registers
            }
        }
        set gated [expr {$gate eq "none" ? ![llength $gates] : $gate in $gates}]
        if {$source ne $clock || !$gated || !$registers || $loads > 8} {
            lappend clock_faults "[$inst getName] on [$net getName] (from '$source' through {$gates},\
                $registers registers, $loads loads)"
        }
    }
    set leaf [expr {$gate eq "none" ? "an ungated register leaf of $clock" : "a register leaf of $clock under $gate"}]
    check [expr {![llength $clock_faults]}] \
        "spare clocks: each of the $flops spare flops has its CLK on $leaf with at most 8 loads [lrange $clock_faults 0 4]"

    # keep-outs
    set zones {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend zones [list "region [$region getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set hard 0
    set soft 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            incr soft
            continue
        }
        incr hard
        set box [$blockage getBBox]
        lappend zones [list [format "hard blockage (%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] \
            [um [$box xMax]] [um [$box yMax]]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set inside {}
    foreach inst $spares {
        set box [$inst getBBox]
        foreach zone $zones {
            lassign $zone label x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend inside "[$inst getName] in $label"
            }
        }
    }
    check [expr {![llength $inside]}] \
        "spare keep-outs: no spare in a region ([llength [$block getRegions]]) or a hard placement blockage ($hard),\
         soft blockages ($soft) only guide placement [lrange $inside 0 4]"
}

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "all checks passed"
