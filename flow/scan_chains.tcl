# Scan chain stitching by location, shared by both levels

proc scan_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# serpentine flop order
# Strip width trades the runs along the strips against the jumps between
# them.
proc scan_serpentine {flops westward} {
    if {![llength $flops]} {
        return {}
    }
    set xs {}
    set ys {}
    foreach inst $flops {
        lassign [scan_location $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_low)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set strip [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $flops]))}]
    set strips [expr {int($width / $strip) + 1}]

    set keyed {}
    foreach inst $flops x $xs y $ys {
        set column [expr {int(($x - $x_low) / $strip)}]
        if {$westward} {
            set column [expr {$strips - 1 - $column}]
        }
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}
}

# Q net of a flop
proc scan_output_net {block inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_q"]
        $pin connect $net
    }
    return $net
}

# scan input onto the chain
proc scan_attach {pin net} {
    set old [$pin getNet]
    if {$old ne "NULL"} {
        $pin disconnect
        scan_drop_tie $old
    }
    $pin connect $net
}

proc scan_drop_tie {net} {
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
        set driver [$pin getInst]
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    if {$driver ne "" && [[$driver getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# link flops, return last Q net
proc scan_link {block net flops} {
    foreach inst $flops {
        scan_attach [$inst findITerm SCD] $net
        set net [scan_output_net $block $inst]
    }
    return $net
}

# scan output buffer in place of the tie cell
proc scan_drive {block net tied name} {
    while {1} {
        set driver [$tied getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_buf_} $master]} {
            set tied [[$cell findITerm A] getNet]
            continue
        }
        if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
            utl::error FLW 908 "[$tied getName] is driven by [$cell getName], not by a tie cell"
        }
        set location [$cell getLocation]
        $driver disconnect
        odb::dbInst_destroy $cell
        break
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    if {[info exists location]} {
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tied
}
