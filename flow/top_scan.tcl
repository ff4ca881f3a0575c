# Top scan chains. Chain 2s+i runs from the centre pins through the west half
# of slice s's flops, through chain i of tile s, and back through the east
# half. Chain 8 holds the clk_ring flops.
source $::env(PEA_FLOW)/scan_chains.tcl

set block [ord::get_db_block]

# A synchronizer's first stage must not end a chain, where it would drive a
# scan output in every mode: such flops move to the chain's front.
proc scan_clear_end {flops} {
    set moved 0
    while {$moved < [llength $flops] && [regexp {stage1} [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
        incr moved
    }
    return $flops
}

# The clock port behind a flop: up through buffers, inverters and clock gates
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

set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pea_tile"} continue
    set inst
}]]
set tile_centres [lmap tile $tiles {
    set box [$tile getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}]

# Each clk flop joins the slice of the nearest tile, and the half of that
# slice on its side of the tile's centre.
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

foreach slice [lsort -integer [dict keys $groups]] {
    set tile [lindex $tiles $slice]
    set centre [lindex $tile_centres $slice]
    set ranked [lsort -real -index 0 [dict get $groups $slice]]
    set half [expr {[llength $ranked] / 2}]
    foreach inner {0 1} members [list [lrange $ranked 0 [expr {$half - 1}]] [lrange $ranked $half end]] {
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
        set last [scan_link $block [$tile_out getNet] [scan_clear_end [scan_serpentine $east 1]]]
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
