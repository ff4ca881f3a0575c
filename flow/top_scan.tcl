# Top scan chains
source $::env(PEA_FLOW)/scan_chains.tcl

set block [ord::get_db_block]

# The operation port buffers join its region in the gap, so its inputs start
# at their pins.
set port_group [$block findGroup operation]
set joined 0
foreach bterm [$block getBTerms] {
    if {![string match op_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach pin [[$bterm getNet] getITerms] {
        set inst [$pin getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
            $port_group addInst $inst
            incr joined
        }
    }
}
utl::info FLW 921 "$joined port buffers join the operation port's region"

# A chain must end on a flop that reset clears and nothing unknown reaches
# later, or its scan output turns unknown in the four-state run.
# Its data cone over two registers may start only at ports, tie cells and
# flops with a live reset, because memories read unknown until written and
# flops without reset power up unknown. A synchronizer's first stage is
# ruled out because the crossing check forbids it.
proc scan_reset_live {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }
    set net [$reset getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            return 0
        }
    }
    expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0}
}

proc scan_known {inst depth} {
    if {![scan_reset_live $inst]} {
        return 0
    }
    set name [$inst getName]
    if {$depth == 0 || [info exists ::scan_known_memo($name)]} {
        return [expr {$depth == 0 || $::scan_known_memo($name)}]
    }
    # a register loop reached again counts as known while it is judged
    set ::scan_known_memo($name) 1
    set data [$inst findITerm D]
    set known [expr {$data ne "NULL"}]
    set seen {}
    set nets [expr {$known ? [list [$data getNet]] : {}}]
    while {$known && [llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[dict size $seen] > 2000} {
            set known 0
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[[$cell getMaster] isBlock]} {
            set known 0
        } elseif {[[$cell getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
            continue
        } elseif {[$cell findITerm Q] ne "NULL"} {
            set known [scan_known $cell [expr {$depth - 1}]]
        } else {
            foreach pin [$cell getITerms] {
                if {[$pin isInputSignal]} {
                    lappend nets [$pin getNet]
                }
            }
        }
    }
    set ::scan_known_memo($name) $known
    return $known
}

proc scan_can_end {inst strict} {
    if {[regexp {stage1} [$inst getName]]} {
        return 0
    }
    expr {$strict ? [scan_known $inst 2] : [scan_reset_live $inst]}
}

# last flop passing the cone test
proc scan_strict_index {flops} {
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {[scan_can_end [lindex $flops $index] 1]} {
            return $index
        }
    }
    return -1
}

# chain end flop
# Where none passes the cone test, a flop with a live reset serves.
proc scan_end_index {flops} {
    set index [scan_strict_index $flops]
    if {$index >= 0} {
        return $index
    }
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {[scan_can_end [lindex $flops $index] 0]} {
            utl::warn FLW 924 "chain ends on [[lindex $flops $index] getName], whose data cone may carry unknowns"
            return $index
        }
    }
    return -1
}

proc scan_clear_end {flops} {
    set index [scan_end_index $flops]
    if {$index < 0} {
        utl::error FLW 922 "no flop with a reset to end a chain of [llength $flops]"
    }
    concat [lreplace $flops $index $index] [list [lindex $flops $index]]
}

# clock port behind a flop
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    utl::error FLW 914 "no clock port found for [$inst getName]"
}

set tiles [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pea_tile"} continue
    $inst getName
}]] {$block findInst $name}]
set tile_centres [lmap tile $tiles {
    set box [$tile getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}]

# slice halves by nearest tile
# Chain 2s+i runs through the west half of slice s, chain i of tile s and
# the east half. Chain 8 holds the clk_ring flops.
set ring_flops {}
set groups {}
foreach inst [scan_flops $block] {
    set port [clock_port $inst]
    if {$port eq "clk_ring"} {
        lappend ring_flops $inst
        continue
    }
    if {$port ne "clk"} {
        utl::error FLW 915 "[$inst getName] is clocked from $port"
    }
    lassign [scan_location $inst] x y
    set slice 0
    for {set index 1} {$index < [llength $tile_centres]} {incr index} {
        if {abs($x - [lindex $tile_centres $index]) < abs($x - [lindex $tile_centres $slice])} {
            set slice $index
        }
    }
    dict lappend groups $slice [list $y $x $inst]
}

# first entry of a half that can end a chain, counted from the split
proc scan_half_end {members strict from_end} {
    set count [llength $members]
    for {set step 0} {$step < $count} {incr step} {
        set index [expr {$from_end ? $count - 1 - $step : $step}]
        if {[scan_can_end [lindex $members $index 2] $strict]} {
            return $index
        }
    }
    return -1
}

proc scan_half_count {members strict} {
    set count 0
    foreach entry $members {
        incr count [scan_can_end [lindex $entry 2] $strict]
    }
    return $count
}

# A half with no flop that can end its chain swaps its flop nearest the
# split for the other half's nearest one that can, since the flops with a
# live reset gather where the stream input and the operation port sit.
proc scan_split {ranked} {
    set half [expr {[llength $ranked] / 2}]
    set lower [lrange $ranked 0 [expr {$half - 1}]]
    set upper [lrange $ranked $half end]
    foreach strict {1 0} {
        if {[scan_half_end $upper $strict 0] < 0 && [scan_half_count $lower $strict] > 1} {
            set index [scan_half_end $lower $strict 1]
            if {$index >= 0} {
                set moved [lindex $lower $index]
                set lower [lreplace $lower $index $index [lindex $upper 0]]
                set upper [lreplace $upper 0 0 $moved]
                utl::info FLW 925 "[[lindex $moved 2] getName] moves to the upper half to end its chain"
            }
        }
        if {[scan_half_end $lower $strict 1] < 0 && [scan_half_count $upper $strict] > 1} {
            set index [scan_half_end $upper $strict 0]
            if {$index >= 0} {
                set moved [lindex $upper $index]
                set upper [lreplace $upper $index $index [lindex $lower end]]
                set lower [lreplace $lower end end $moved]
                utl::info FLW 925 "[[lindex $moved 2] getName] moves to the lower half to end its chain"
            }
        }
        if {[scan_half_end $upper $strict 0] >= 0 && [scan_half_end $lower $strict 1] >= 0} {
            break
        }
    }
    list $lower $upper
}

foreach slice [lsort -integer [dict keys $groups]] {
    set tile [lindex $tiles $slice]
    set centre [lindex $tile_centres $slice]
    set ranked [lsort -real -index 0 [dict get $groups $slice]]
    foreach inner {0 1} members [scan_split $ranked] {
        set chain [expr {2 * $slice + $inner}]
        set west {}
        set east {}
        foreach entry $members {
            lassign $entry y x inst
            if {$x < $centre} {
                lappend west $inst
            } else {
                lappend east $inst
            }
        }
        set east [scan_serpentine $east 1]
        if {[scan_strict_index $east] < 0} {
            # The segment after the tile borrows the west half's last
            # passing flop, or its last reset flop where the east half has
            # none. Slice 3's east half in the memory columns holds no
            # passing flop.
            set west_order [scan_serpentine $west 1]
            set index [scan_strict_index $west_order]
            if {$index < 0 && [scan_end_index $east] < 0} {
                set index [scan_end_index $west_order]
            }
            if {$index >= 0} {
                lappend east [lindex $west_order $index]
                set west [lreplace $west_order $index $index]
            }
        }

        set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$start eq "NULL"} {
            set start [odb::dbNet_create $block "scan_in_$chain"]
            [$block findBTerm "scan_in\[$chain\]"] connect $start
        }
        set last [scan_link $block $start [scan_serpentine $west 1]]
        scan_attach [$tile findITerm "scan_in\[$inner\]"] $last
        set tile_out [$tile findITerm "scan_out\[$inner\]"]
        if {[$tile_out getNet] eq "NULL"} {
            $tile_out connect [odb::dbNet_create $block "scan_[$tile getName]_$inner"]
        }
        set last [scan_link $block [$tile_out getNet] [scan_clear_end $east]]
        scan_drive $block $last [[$block findBTerm "scan_out\[$chain\]"] getNet] scan_out_driver_$chain
        utl::info FLW 916 "scan chain $chain: [llength $west] flops, [$tile getName] chain $inner, [llength $east] flops"
    }
}

set ordered [scan_clear_end [scan_serpentine $ring_flops 0]]
set start [[$block findBTerm "scan_in\[8\]"] getNet]
if {$start eq "NULL"} {
    set start [odb::dbNet_create $block scan_in_8]
    [$block findBTerm "scan_in\[8\]"] connect $start
}
set last [scan_link $block $start $ordered]
scan_drive $block $last [[$block findBTerm "scan_out\[8\]"] getNet] scan_out_driver_8
utl::info FLW 916 "scan chain 8: [llength $ordered] clk_ring flops"
