# Floorplan and scan targets on the placed layout

set failures 0

proc check {passed text} {
    if {$passed} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# level settings from config.mk
set settings {}
set handle [open $::env(PEA_CONFIG)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle

proc setting {name} {
    if {![dict exists $::settings $name]} {
        check 0 "setting $name is present"
        return ""
    }
    dict get $::settings $name
}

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

# cells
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
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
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

# scan chain walk
# Buffers and inverter pairs are followed to the next SCD pin, and at the
# top a tile is crossed from its scan_in to its scan_out pin.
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
            } elseif {[regexp {^sg13g2_buf_} $master]} {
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

proc check_chains {count} {
    set seen 0
    set all_tiles {}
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
        dict set all_tiles $chain $tiles
    }
    set scan_flops 0
    set plain_flops 0
    foreach inst $::cells {
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            incr scan_flops
        } elseif {[regexp {^sg13g2_dfrbp} $master]} {
            incr plain_flops
        }
    }
    check [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops plain)"
    check [expr {$seen == $scan_flops}] "every scan flop is on a chain ($seen of $scan_flops)"
    return $all_tiles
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

set utilization [expr {($cell_area + [tcl::mathop::+ 0 {*}[lmap inst $macros {
    expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}
}]]) / ([um [$core dx]] * [um [$core dy]])}]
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
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        set layers [expr {$bterm eq "NULL" ? {} : [lsort -unique [lmap pin [$bterm getBPins] {
            [[lindex [$pin getBoxes] 0] getTechLayer] getName
        }]]}]
        check [expr {$layers eq "Metal5"}] "supply pins of $name on Metal5 ($layers)"
    }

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
} else {
    set centre [expr {$die_width / 2}]
    check [expr {$die_width * $die_height <= 7.0e6}] [format "die of %.3f mm2 within 7 mm2" \
        [expr {$die_width * $die_height / 1.0e6}]]

    # routing layers
    check [expr {[setting MAX_ROUTING_LAYER] eq "TopMetal1"}] "top routes up to TopMetal1"
    check_supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        set layers [expr {$bterm eq "NULL" ? {} : [lsort -unique [lmap pin [$bterm getBPins] {
            [[lindex [$pin getBoxes] 0] getTechLayer] getName
        }]]}]
        check [expr {$layers eq "TopMetal2"}] "supply pins of $name on TopMetal2 ($layers)"
    }

    # macros
    set tiles {}
    set memories {}
    foreach inst $macros {
        set box [$inst getBBox]
        set entry [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
            [$inst getOrient] [[$inst getMaster] getName] [$inst getName]]
        if {[[$inst getMaster] getName] eq "pea_tile"} {
            lappend tiles $entry
        } else {
            lappend memories $entry
        }
    }
    set tiles [lsort -real -index 0 $tiles]
    set memories [lsort -real -index 0 $memories]
    set core_top [um [$core yMax]]
    set core_bottom [um [$core yMin]]

    check [expr {[llength $tiles] == 4}] "four tiles ([llength $tiles])"
    check [expr {[lsort -unique [lmap tile $tiles {lindex $tile 4}]] eq "R0"}] "tiles are R0"
    check [expr {[llength [lsort -unique [lmap tile $tiles {lindex $tile 1}]]] == 1
        && [lindex $tiles 0 3] <= $core_top && [lindex $tiles 0 3] > $core_top - 3.78}] "tiles in one row along the north"
    set channels [lmap left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
        expr {[lindex $right 0] - [lindex $left 2]}
    }]
    check [expr {[llength $channels] && [tcl::mathfunc::max {*}$channels] <= 20.0
        && [tcl::mathfunc::min {*}$channels] > 0}] "channels between tiles at most 20 um ($channels)"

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

    # keep-outs in halos and channels
    set halo [setting PEA_MACRO_HALO]
    set zones [lmap entry [concat $tiles $memories] {
        lassign $entry x0 y0 x1 y1
        list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
    }]
    foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
        lappend zones [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
    }
    set intruders {}
    foreach inst $cells {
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
    check [expr {[llength [$block getBlockages]] >= [llength $zones]}] \
        "placement blockages over halos and channels ([llength [$block getBlockages]])"

    # pins
    set wrong {}
    set gap [setting PEA_CENTRE_GAP]
    foreach bterm [signal_ports] {
        set name [$bterm getName]
        lassign [pin_place $bterm] side layer y x
        if {[regexp {^s_axis_} $name]} {
            set good [expr {$side eq "west" && $layer eq "Metal3"}]
        } elseif {[regexp {^m_axis_} $name]} {
            set good [expr {$side eq "east" && $layer eq "Metal3"}]
        } else {
            set good [expr {$side eq "south" && $layer eq "Metal2" && abs($x - $centre) <= $gap / 2}]
        }
        if {!$good} {
            lappend wrong "$name ($side $layer)"
        }
    }
    check [expr {![llength $wrong]}] "stream in west, stream out east, other pins south centre, on Metal3 and Metal2 [lrange $wrong 0 4]"

    # scan chains 0 to 7 through one tile each
    set passed [check_chains 9]
    set expected {}
    for {set chain 0} {$chain < 9} {incr chain} {
        set want [expr {$chain < 8 ? [list "u_tile[expr {$chain / 2}]/[expr {$chain % 2}]"] : {}}]
        check [expr {[dict exists $passed $chain] && [dict get $passed $chain] eq $want}] \
            "scan chain $chain passes through tile chains {$want}"
    }
}

if {$failures} {
    puts "$failures checks failed"
    exit 1
}
puts "all checks passed"
