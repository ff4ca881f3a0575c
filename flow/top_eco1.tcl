# ECO 1 on the routed top of release 1.1: the capture's cones from the patched RTL
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_start.odb 5_3_start.sdc
source $::env(PEA_FLOW)/via_resistance.tcl
source $::env(PEA_FLOW)/corner_parasitics.tcl
source $::env(PEA_FLOW)/eco_decaps.tcl
set ::clock_tree_built 1
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc extract_corners {stem} {
    set spef $::env(RESULTS_DIR)/$stem.spef
    signoff_extraction $spef
    read_corner_spef $spef [file rootname $spef] $::env(CORNERS)
    foreach corner $::env(CORNERS) {
        puts "$stem $corner"
        report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 3
        report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 3
    }
}

proc net_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach pin [$net getITerms] {
            lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName] [[$pin getInst] getLocation] [[$pin getInst] getOrient]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc input_loads {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr count
        }
    }
    return $count
}

extract_corners 5_3_start
set start_cells [cell_names $block]

# The release's cells are locked for the whole stage, because the repairs
# shift neighbours of the cells that they insert.
set start_placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend start_placed [$inst getName]
    }
}
set before [net_shapes $block]

# fill out, put back on the same sites at the end
set fills 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
        incr fills
    }
}
utl::info FLW 960 "$fills fill cells taken out"
global_route -start_incremental

# plan: new nets, cells and changed pins
source $::env(PEA_ECO_PLAN)
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
set new_cells {}
set choices {}
foreach entry $eco_cells {
    lassign $entry name master kind pins
    # new registers are scan flops, stitched below
    if {$kind eq "register"} {
        if {$master ne "sg13g2_dfrbpq_1"} {
            utl::error FLW 961 "$name: no scan twin known for $master"
        }
        set master sg13g2_sdfrbpq_1
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict set new_cells $name $kind
    foreach connection $pins {
        set nets [lassign $connection pin type]
        if {$type eq "new" || [llength $nets] == 1} {
            [$inst findITerm $pin] connect [$block findNet [lindex $nets 0]]
        } else {
            lappend choices [list $inst $pin $nets]
        }
    }
}

set old_nets {}
foreach entry $eco_reconnect {
    lassign $entry name pin connection
    set nets [lassign $connection - type]
    set inst [$block findInst $name]
    set term [$inst findITerm $pin]
    lappend old_nets [[$term getNet] getName]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $term disconnect
    $term connect [$block findNet [lindex $nets 0]]
    $inst setDoNotTouch $held
}

# dead gates of the replaced cones
set swept {}
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [input_loads $net] || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend old_nets [[$pin getNet] getName]
            }
        }
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
utl::info FLW 962 "[dict size $new_cells] cells added from the plan, [llength $swept] dead gates removed"
puts "removed: [join $swept { }]"

# first places
# A new cell starts at the mean of the drivers of the routed nets it reads
# and of the other pins on its new nets, and ties sit at their loads.
set ring_x 0
set ring_y 0
set ring_count 0
foreach inst [$block getInsts] {
    if {[string match u_ring.* [$inst getName]] && [dict exists $start_cells [$inst getName]]} {
        lassign [centre $inst] x y
        set ring_x [expr {$ring_x + $x}]
        set ring_y [expr {$ring_y + $y}]
        incr ring_count
    }
}
# Places are held inside the box of the ring's own cells, because the ring
# port buffers at the die's edge would otherwise pull the control gates
# half a millimetre away.
set ring_box {}
foreach inst [$block getInsts] {
    if {[string match u_ring.* [$inst getName]] && [dict exists $start_cells [$inst getName]]} {
        lassign [centre $inst] x y
        if {![llength $ring_box]} {
            set ring_box [list $x $y $x $y]
        }
        lassign $ring_box x0 y0 x1 y1
        set ring_box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
}
set region_box [lindex [[$block findRegion centre] getBoundaries] 0]
lassign $ring_box x0 y0 x1 y1
set ring_box [list [expr {max($x0, [$region_box xMin] + 5 * $dbu)}] [expr {max($y0, [$region_box yMin] + 2 * $row_height)}] \
    [expr {min($x1, [$region_box xMax] - 5 * $dbu)}] [expr {min($y1, [$region_box yMax] - 2 * $row_height)}]]
utl::info FLW 976 "ring box [lmap value $ring_box {expr {$value / 1000.0}}]"
file delete -force $::env(REPORTS_DIR)/5_4_eco1_places.txt
set places {}
dict for {name kind} $new_cells {
    dict set places $name [list [expr {$ring_x / $ring_count}] [expr {$ring_y / $ring_count}]]
}
proc pin_place {pin places} {
    set inst [$pin getInst]
    if {[dict exists $places [$inst getName]]} {
        return [dict get $places [$inst getName]]
    }
    return [centre $inst]
}
for {set round 0} {$round < 30} {incr round} {
    dict for {name kind} $new_cells {
        set inst [$block findInst $name]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set xs {}
        set ys {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[string match eco1_* [$net getName]]} {
                if {[llength [$net getITerms]] > 12} continue
                set others [$net getITerms]
            } else {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set others [list $driver]
            }
            foreach other $others {
                if {[$other getInst] eq $inst} continue
                lassign [pin_place $other $places] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            lassign $ring_box x0 y0 x1 y1
            set x [expr {min($x1, max($x0, [tcl::mathop::+ {*}$xs] / [llength $xs]))}]
            set y [expr {min($y1, max($y0, [tcl::mathop::+ {*}$ys] / [llength $ys]))}]
            dict set places $name [list $x $y]
        }
    }
}

# Ties of the new registers' unused resets are shared by up to eight
# neighbours, since each would otherwise take a cell of its own.
set tie_loads {}
dict for {name kind} $new_cells {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
    foreach pin [[[$inst findITerm L_HI] getNet] getITerms] {
        if {[$pin isInputSignal]} {
            lappend tie_loads [list {*}[pin_place $pin $places] $pin $inst]
        }
    }
}
set tie_loads [lsort -integer -index 0 $tie_loads]
set shared 0
for {set first 0} {$first < [llength $tie_loads]} {incr first 8} {
    set group [lrange $tie_loads $first [expr {$first + 7}]]
    set keeper [lindex $group 0 3]
    set net [[$keeper findITerm L_HI] getNet]
    foreach load [lrange $group 1 end] {
        lassign $load - - pin tie
        if {$tie eq $keeper} continue
        set old [$pin getNet]
        $pin disconnect
        $pin connect $net
        dict unset new_cells [$tie getName]
        dict unset places [$tie getName]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
        incr shared
    }
    set xs [lmap load $group {lindex $load 0}]
    set ys [lmap load $group {lindex $load 1}]
    dict set places [$keeper getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
utl::info FLW 963 "$shared tie cells shared"

# existing nets by nearness
# A pin with several equal nets (a reset or scan enable tree's branches)
# takes the nearest branch with room under the fanout limit of 8.
proc nearest_net {nets place {limit 8}} {
    set block [ord::get_db_block]
    set best ""
    set best_distance 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [input_loads $net] >= $limit} continue
        set driver [$net getFirstOutput]
        set here [expr {$driver eq "NULL" ? $place : [centre [$driver getInst]]}]
        set gap [distance $here $place]
        if {$best eq "" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        utl::warn FLW 964 "no branch of [lindex $nets 0] has room, the first is taken"
        set best [$block findNet [lindex $nets 0]]
    }
    return $best
}
foreach choice $choices {
    lassign $choice inst pin nets
    [$inst findITerm $pin] connect [nearest_net $nets [dict get $places [$inst getName]]]
}

# clock sources
# A clock net's source is found through buffers, inverters and, where asked,
# clock gates.
proc clock_source {net {through_gates 1}} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1" && $through_gates} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
}

# free leaves of a clock, ungated
# A register goes on a leaf that clocks registers and a gate on one that
# clocks gates, so that each lands in the latency class of its kind. On a
# leaf that feeds gates, a register would arrive a gate's delay early.
proc clock_leaves {block clock kind} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
        set sinks 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal] || [[$pin getMTerm] getName] ne "CLK"} continue
            set gate [expr {[[$pin getInst] findITerm GCLK] ne "NULL"}]
            if {$gate == ($kind eq "gate")} {
                incr sinks
            }
        }
        if {$sinks && [clock_source $net 0] eq $clock} {
            lappend leaves [$net getName]
        }
    }
    return $leaves
}
set leaves {}
foreach clock {clk clk_ring} {
    foreach kind {register gate} {
        dict set leaves $clock $kind [clock_leaves $block $clock $kind]
    }
}
utl::info FLW 965 "free leaves: clk [llength [dict get $leaves clk register]] for registers,\
    [llength [dict get $leaves clk gate]] for gates; clk_ring [llength [dict get $leaves clk_ring register]]\
    for registers"

# read-back clock
# Each group of up to eight read-back registers, in order along the ring,
# gets a copy of the gate and a leaf buffer beside it, as the tree gives the
# active configuration a gate and inverting leaves. One gate driving leaf
# buffers along half the ring came 0.8 ns late.
set gate_entries {}
foreach entry $eco_clocks {
    lassign $entry name pin type source
    if {$type eq "gate"} {
        lappend gate_entries [list {*}[dict get $places $name] $name]
    }
}
set gate_entries [lsort -integer -index 0 $gate_entries]
set gate [$block findInst u_ring.u_gate_readback.u_cell]
set old [[$gate findITerm GCLK] getNet]
[$gate findITerm GCLK] disconnect
set gates {}
for {set first 0} {$first < [llength $gate_entries]} {incr first 8} {
    set part [expr {$first / 8}]
    set group [lrange $gate_entries $first [expr {$first + 7}]]
    if {$part == 0} {
        set this_gate $gate
    } else {
        set this_gate [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$part]
        foreach input {GATE SCE} {
            [$this_gate findITerm $input] connect [[$gate findITerm $input] getNet]
        }
        dict set new_cells [$this_gate getName] clock_gate
    }
    set gated [odb::dbNet_create $block eco1_readback_clock_$part]
    $gated setSigType CLOCK
    [$this_gate findITerm GCLK] connect $gated
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] eco1_readback_clkbuf_$part]
    dict set new_cells [$buffer getName] clock_buffer
    set leaf [odb::dbNet_create $block eco1_readback_leaf_$part]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $leaf
    foreach load $group {
        [[$block findInst [lindex $load 2]] findITerm CLK] connect $leaf
    }
    set xs [lmap load $group {lindex $load 0}]
    set ys [lmap load $group {lindex $load 1}]
    set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    dict set places [$buffer getName] $place
    dict set places [$this_gate getName] $place
    lappend gates $this_gate
}
if {$old ne "NULL" && ![llength [$old getITerms]]} {
    odb::dbNet_destroy $old
}
utl::info FLW 966 "read-back clock: [llength $gates] gates, each with a leaf buffer"

# registers and gates on free leaves of their clock
set hung 0
foreach entry $eco_clocks {
    lassign $entry name pin type source
    if {$type ne "port"} continue
    set inst [$block findInst $name]
    set kind [expr {[$inst findITerm GCLK] ne "NULL" ? "gate" : "register"}]
    [$inst findITerm $pin] connect [nearest_net [dict get $leaves $source $kind] [dict get $places $name]]
    incr hung
}
foreach this_gate [lrange $gates 1 end] {
    [$this_gate findITerm CLK] connect [nearest_net [dict get $leaves clk gate] [dict get $places [$this_gate getName]]]
    incr hung
}
utl::info FLW 967 "$hung clock pins on free leaves"

# scan
# The new registers join a chain of their own clock next to their mean
# place, between an existing register of that clock in u_ring and its
# successor, nearest first.
proc scan_successor {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            if {[[$pin getMTerm] getName] eq "SCD"} {
                return $pin
            }
            if {[regexp {^sg13g2_(buf|dlygate)} [[[$pin getInst] getMaster] getName]]} {
                foreach output [[$pin getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}

set enables {}
set domains {}
set scan_cells {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set name [$inst getName]
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {[dict exists $new_cells $name]} {
        dict lappend domains $clock $name
    } elseif {[string match u_ring.* $name]} {
        lappend scan_cells [list $inst $clock]
        set enable [[$inst findITerm SCE] getNet]
        if {[$enable getName] ni $enables} {
            lappend enables [$enable getName]
        }
    }
}
dict for {clock names} $domains {
    if {$clock eq ""} {
        utl::error FLW 968 "new registers without a clock source: [join $names]"
    }
    set xs [lmap name $names {lindex [dict get $places $name] 0}]
    set ys [lmap name $names {lindex [dict get $places $name] 1}]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set from ""
    foreach candidate $scan_cells {
        lassign $candidate inst source
        if {$source ne $clock} continue
        set next [scan_successor $inst]
        if {$next eq ""} continue
        set gap [distance [centre $inst] $middle]
        if {$from eq "" || $gap < $from_gap} {
            set from $inst
            set from_gap $gap
            set successor $next
        }
    }
    if {$from eq ""} {
        utl::error FLW 969 "no chain on $clock runs through u_ring"
    }
    set here [centre $from]
    set order {}
    while {[llength $names]} {
        set best 0
        set best_gap -1
        for {set index 0} {$index < [llength $names]} {incr index} {
            set gap [distance $here [dict get $places [lindex $names $index]]]
            if {$best_gap < 0 || $gap < $best_gap} {
                set best $index
                set best_gap $gap
            }
        }
        lappend order [lindex $names $best]
        set here [dict get $places [lindex $names $best]]
        set names [lreplace $names $best $best]
    }
    set net [$successor getNet]
    set held [[$successor getInst] isDoNotTouch]
    [$successor getInst] setDoNotTouch 0
    $successor disconnect
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $net
        [$inst findITerm SCE] connect [nearest_net $enables [dict get $places $name]]
        set net [[$inst findITerm Q] getNet]
    }
    $successor connect $net
    [$successor getInst] setDoNotTouch $held
    utl::info FLW 970 "[llength $order] new $clock registers in the chain after [$from getName], before [[$successor getInst] getName]"
}

# legal places
# Only cells that are not yet placed move: every other cell is locked.
# Decaps near the new cells are lifted first, and each one that no new cell
# then overlaps is put back as it was.
set settled {}
set centre_region [$block findRegion centre]
set centre_group [$block findGroup centre]
proc place_new_cells {places} {
    global block dbu row_height site_width core start_cells settled centre_region centre_group
    set decap_reach [expr {40 * $dbu}]
    set moving {}
    set moving_names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] || [dict exists $settled $name]} continue
        if {[dict exists $places $name]} {
            lassign [dict get $places $name] x y
            set width [[$inst getMaster] getWidth]
            set x [expr {[$core xMin] + ($x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
            set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
            $inst setLocation $x $y
            $inst setOrient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
        }
        $inst setPlacementStatus PLACED
        lappend moving $inst
        dict set moving_names $name 1
        # The ring's cells are a group held in the centre region, and the
        # legalizer keeps every other cell out of it.
        lassign [centre $inst] x y
        foreach box [$centre_region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                $centre_group addInst $inst
                break
            }
        }
    }
    set lifted {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach cell $moving {
            set other [$cell getBBox]
            if {[$box xMax] > [$other xMin] - $decap_reach && [$box xMin] < [$other xMax] + $decap_reach
                && [$box yMax] > [$other yMin] - 3 * $row_height && [$box yMin] < [$other yMax] + 3 * $row_height} {
                lappend lifted [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                    [$inst getPlacementStatus] [$inst isDoNotTouch]]
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    utl::info FLW 975 "[llength $lifted] decaps lifted round [llength $moving] cells, first at [[lindex $moving 0] getLocation]"
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set restored 0
    foreach decap $lifted {
        lassign $decap name master x y orient status held
        set master [[ord::get_db] findMaster $master]
        set x1 [expr {$x + [$master getWidth]}]
        set y1 [expr {$y + [$master getHeight]}]
        set free 1
        foreach cell $moving {
            set other [$cell getBBox]
            if {$x1 > [$other xMin] && $x < [$other xMax] && $y1 > [$other yMin] && $y < [$other yMax]} {
                set free 0
                break
            }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        $inst setDoNotTouch $held
        incr restored
    }
    set handle [open $::env(REPORTS_DIR)/5_4_eco1_places.txt a]
    foreach inst $moving {
        dict set settled [$inst getName] 1
        set name [$inst getName]
        set wanted [expr {[dict exists $places $name] ? [lmap value [dict get $places $name] {expr {$value / 1000.0}}] : "-"}]
        puts $handle "$name [[$inst getMaster] getName] wanted $wanted placed [lmap value [centre $inst] {expr {$value / 1000.0}}]"
    }
    close $handle
    utl::info FLW 971 "[llength $moving] cells placed, [expr {[llength $lifted] - $restored}] decaps under them removed"
    check_placement -verbose
}

place_new_cells $places
global_connect

# repair of the new nets
# Every cell of the release is held, so the repairs buffer and size only
# what the ECO brought in.
set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells [$inst getName]
    }
}
set placed [net_shapes $block]
set held_nets {}
dict for {name pins} $placed {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        set net [$block findNet $name]
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $name
        }
    }
}
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_design -slew_margin 10
extract_corners 5_4_eco1_placed
repair_timing -setup
report_checks -path_delay min -slack_max $::env(PEA_ECO_HOLD_MARGIN) -group_path_count 100 -format end
report_checks -path_delay min -slack_max $::env(PEA_ECO_HOLD_MARGIN) -group_path_count 3 -fields {net fanout}
repair_timing -hold -hold_margin $::env(PEA_ECO_HOLD_MARGIN)

# repair cells under the ECO's prefix
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [dict exists $settled $name] || [dict exists $new_cells $name]} continue
    $inst rename eco1_$name
    incr renamed
}
utl::info FLW 972 "$renamed repair cells"
place_new_cells {}
global_connect

# route what changed
set after [net_shapes $block]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
utl::info FLW 973 "$touched nets with changed pins"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco1_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_antennas
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
detailed_route {*}$arguments
check_antennas
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && ![dict exists $settled $name]
        && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
        $inst rename eco1_$name
        utl::info FLW 974 "antenna cell $name renamed"
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

foreach name $held_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
    }
}
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
}
foreach name $start_placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
extract_corners 5_4_eco1
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
