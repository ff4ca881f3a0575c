# Top clock trees
source $::env(PEA_FLOW)/via_resistance.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

# clk trunk from the south centre
set band_low [$core yMin]
set band_high [$core yMax]
set slices {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "pea_tile"} {
        set band_high [expr {min($band_high, [$box yMin])}]
    } else {
        set band_low [expr {max($band_low, [$box yMax])}]
        if {[regexp {^u_slice(\d+)\.} [$inst getName] -> slice]} {
            dict lappend slices $slice [$box xMin] [$box xMax]
        }
    }
}
set trunk_y [expr {([$core yMin] + (($band_low + $band_high) / 2 - [$core yMin]) / $row_height * $row_height)}]

# slice taps, quarter points and root
# Taps stand at the middle of each slice's memories, or under the tiles'
# centres where PEA_TRUNK_TAPS is tiles.
set tap_x {}
if {[info exists ::env(PEA_TRUNK_TAPS)] && $::env(PEA_TRUNK_TAPS) eq "tiles"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "pea_tile"} {
            lappend tap_x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        }
    }
    set tap_x [lsort -integer $tap_x]
} else {
    foreach slice [lsort -integer [dict keys $slices]] {
        set edges [dict get $slices $slice]
        lappend tap_x [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2}]
    }
}
if {[llength $tap_x] != 4} {
    utl::error FLW 940 "expected four slices of memories, found [llength $tap_x]"
}
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set quarter_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] \
    [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]

# trunk buffer at x y in database units
# The hook runs inside a flow procedure, so state is passed in.
proc trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(PEA_TRUNK_BUFFER)]
    set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
    set x [expr {($x - [$master getWidth] / 2) / $site * $site}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

# clock gate copies
# Gates whose registers spread far are cloned. The result train and the
# output FIFO entries span up to 1.8 mm under one gate, and their subtrees
# came 0.6 ns late, past the 0.7 ns skew limit.
# Each copy serves about PEA_GATE_SPAN um of the spread from the middle of
# its share, with the gate's own clock, enable and test inputs.
set gate_span [expr {round($::env(PEA_GATE_SPAN) * $dbu)}]
set clones 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set loads {}
    foreach pin [$output getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [$pin getAvgXY] found x y
        if {!$found} {
            lassign [[$pin getInst] getLocation] x y
        }
        lappend loads [list $x $y $pin]
    }
    if {[llength $loads] < 2} continue
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {int(ceil(double(max($width, $height)) / $gate_span))}]
    if {$parts < 2} continue
    set axis [expr {$width >= $height ? 0 : 1}]
    set loads [lsort -integer -index $axis $loads]
    set size [expr {int(ceil(double([llength $loads]) / $parts))}]
    for {set part 1} {$part < $parts} {incr part} {
        set share [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {![llength $share]} continue
        set name [$gate getName]_copy$part
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach input [$gate getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
            }
        }
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach load $share {
            [lindex $load 2] disconnect
            [lindex $load 2] connect $net
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap load $share {lindex $load 0}]] / [llength $share]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap load $share {lindex $load 1}]] / [llength $share]}]
        set cy [expr {[$core yMin] + ($cy - [$core yMin]) / $row_height * $row_height}]
        set cx [expr {[$core xMin] + ($cx - [$core xMin]) / $site_width * $site_width}]
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        $copy setDoNotTouch 1
        incr clones
    }
    # gate to the middle of its share
    set share [lrange $loads 0 [expr {$size - 1}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap load $share {lindex $load 0}]] / [llength $share]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $share {lindex $load 1}]] / [llength $share]}]
    $gate setDoNotTouch 0
    $gate setLocation [expr {[$core xMin] + ($cx - [$core xMin]) / $site_width * $site_width}] \
        [expr {[$core yMin] + ($cy - [$core yMin]) / $row_height * $row_height}]
    $gate setDoNotTouch 1
}
utl::info FLW 953 "$clones copies of clock gates whose registers spread over $::env(PEA_GATE_SPAN) um"

# Under the tiles' taps the gates are legalized before they are given a
# tap, since on the compact top the legalizer later moved copies up to
# 540 um along the SRAM channels, onto another slice's tap.
if {[info exists ::env(PEA_TRUNK_TAPS)] && $::env(PEA_TRUNK_TAPS) eq "tiles"} {
    detailed_placement
}

# clk sinks before the trunk
set clock_net [$clock_port getNet]
set sinks [$clock_net getITerms]

set root [trunk_buffer clk_trunk_root $root_x $trunk_y $clock_net]
set trunk_nets [list $root]

# tile clock spine
# The four tile clock pins hang off one spine along the tile row, so
# neighbours share all insertion but the spine's own wire.
# The spine starts a buffer ahead of the trunk because a tile adds 1.3 ns of
# its own tree and the 2.7 mm spine is slow. Driven from the root, the
# tiles' registers came 0.24 ns after the top's.
set spine [trunk_buffer clk_trunk_tiles $root_x [expr {$trunk_y + $row_height}] $clock_net]
lappend trunk_nets $spine
set tile_pins {}
foreach pin $sinks {
    if {[[[$pin getInst] getMaster] getName] eq "pea_tile"} {
        lappend tile_pins $pin
    }
}
if {[llength $tile_pins] != 4} {
    utl::error FLW 942 "expected four tile clock pins, found [llength $tile_pins]"
}
foreach pin $tile_pins {
    $pin disconnect
    $pin connect $spine
}
set sinks [lmap pin $sinks {
    if {$pin in $tile_pins} continue
    set pin
}]
set leaves {}
foreach side {0 1} {
    set quarter [lindex $quarter_x $side]
    set middle [trunk_buffer clk_trunk_half$side [expr {($root_x + $quarter) / 2}] $trunk_y $root]
    set branch [trunk_buffer clk_trunk_quarter$side $quarter $trunk_y $middle]
    lappend trunk_nets $middle $branch
    foreach slice [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
        set leaf [trunk_buffer clk_trunk_slice$slice [lindex $tap_x $slice] $trunk_y $branch]
        dict set leaves $slice $leaf
        lappend trunk_nets $leaf
    }
}

# operation port tap
# The port registers sit in the centre gap up to 1 mm below the trunk. On a
# slice's leaf tree they came 0.4 ns after the mean, past the skew limit, so
# they get their own tap two trunk buffers down the gap.
set gap_low [tcl::mathfunc::max {*}[dict get $slices 1]]
set gap_high [tcl::mathfunc::min {*}[dict get $slices 2]]
proc sink_location {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}
set port_sinks {}
set port_y 0
foreach pin $sinks {
    lassign [sink_location $pin] x y
    if {$x > $gap_low && $x < $gap_high && $y < $band_low} {
        lappend port_sinks $pin
        set port_y [expr {$port_y + $y}]
    }
}
set port_nets {}
if {[llength $port_sinks]} {
    set port_y [expr {$port_y / [llength $port_sinks]}]
    set port_y [expr {[$core yMin] + ($port_y - [$core yMin]) / $row_height * $row_height}]
    set mid_y [expr {[$core yMin] + (($trunk_y + $port_y) / 2 - [$core yMin]) / $row_height * $row_height}]
    set port_mid [trunk_buffer clk_trunk_port_mid $root_x $mid_y $root]
    set port_tap [trunk_buffer clk_trunk_port $root_x $port_y $port_mid]
    set port_nets [list $port_mid $port_tap]
    lappend trunk_nets {*}$port_nets
    foreach pin $port_sinks {
        set kept [[$pin getInst] isDoNotTouch]
        if {$kept} {
            [$pin getInst] setDoNotTouch 0
        }
        $pin disconnect
        $pin connect $port_tap
        if {$kept} {
            [$pin getInst] setDoNotTouch 1
        }
    }
    set sinks [lmap pin $sinks {
        if {$pin in $port_sinks} continue
        set pin
    }]
}
utl::info FLW 951 "[llength $port_sinks] sinks in the centre gap on their own tap"

# sinks to the nearest slice tap in x
set bounds [list [lindex $quarter_x 0] $root_x [lindex $quarter_x 1]]
set counts {}
foreach pin $sinks {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        set box [[$pin getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set slice 0
    foreach bound $bounds {
        if {$x > $bound} {
            incr slice
        }
    }
    # Clock gates are kept untouched and must be freed for the move.
    set kept [[$pin getInst] isDoNotTouch]
    if {$kept} {
        [$pin getInst] setDoNotTouch 0
    }
    $pin disconnect
    $pin connect [dict get $leaves $slice]
    if {$kept} {
        [$pin getInst] setDoNotTouch 1
    }
    dict incr counts $slice
}
utl::info FLW 941 "clock trunk at y [expr {$trunk_y / double($dbu)}] um to taps at\
    [lmap x $tap_x {expr {$x / $dbu}}] um; sinks by slice: $counts"

# double rule on trunk nets
foreach net $trunk_nets {
    set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [list $clock_net $root {*}[lmap net $trunk_nets {
    if {$net in [dict values $leaves] || $net in $port_nets || $net eq $root} continue
    set net
}]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# We route the trunk nets and the spine as they stand. Left open, the tree
# builder strung six buffer levels on the root net to reach the port branch,
# which came 0.4 ns late.
foreach net $trunk_nets {
    if {$net in [dict values $leaves] || ([llength $port_nets] && $net eq [lindex $port_nets end])} continue
    set_dont_touch [get_nets [$net getName]]
}

# leaf trees under the taps, then clk_ring
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) $::env(PEA_CTS_OPTIONS)]

# trunk layer, where the router has a command
if {[info exists ::env(PEA_TRUNK_LAYER_TCL)]} {
    source $::env(PEA_TRUNK_LAYER_TCL)
}
