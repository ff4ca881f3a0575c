# Top setup after the floorplan, macros first
source $::env(PEA_FLOW)/top_macros.tcl

# Rows are cut round the halos before any cell is fixed, because a row
# holding a placed cell is no longer cut. This leaves no sliver in the 3 um
# gaps between columns, where the grid can't reach the followpins.
cut_rows -halo_width_x $::env(PEA_MACRO_HALO) -halo_width_y $::env(PEA_MACRO_HALO)

# Tile channels hold no cells and keep no rows, down to the row below the
# tiles, whose followpins no strap of one of the nets would reach.
set tile_boxes [lsort -integer -index 0 [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pea_tile"} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set channel_reach [expr {round(($::env(PEA_MACRO_HALO) + 3.78) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set channel_rows 0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    foreach west [lrange $tile_boxes 0 end-1] east [lrange $tile_boxes 1 end] {
        if {[$box xMin] >= [lindex $west 2] && [$box xMax] <= [lindex $east 0]
            && [$box yMax] > [lindex $west 1] - $channel_reach} {
            odb::dbRow_destroy $row
            incr channel_rows
            break
        }
    }
}
utl::info FLW 952 "$channel_rows row pieces in the channels between tiles removed"

# router settings of the top
if {[env_var_exists_and_non_empty PEA_ROUTER_SETTINGS_TCL]} {
    source $::env(PEA_ROUTER_SETTINGS_TCL)
}
source $::env(PEA_FLOW)/floorplan_cells.tcl

# operation port and ring regions
# Left free, the placer drew the ring's shift register towards the slices
# and tiles it configures, millimetres from ring_in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set half_width [expr {round($::env(PEA_CENTRE_REGION) / 2.0 * $dbu)}]
set low [$core yMin]
set high [$core yMax]
set memory_top $low
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pea_tile"} {
        set high [expr {min($high, [[$inst getBBox] yMin])}]
    } elseif {[[$inst getMaster] isBlock]} {
        set memory_top [expr {max($memory_top, [[$inst getBBox] yMax])}]
    }
}

# The legalizer keeps every other cell out of a region, so the ring's region
# starts above the strip that the memory read registers, drivers and clock
# buffers need.
set region [odb::dbRegion_create $block centre]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre - $half_width}] \
    [expr {$memory_top + round($::env(PEA_PIN_STRIP) * $dbu)}] [expr {$centre + $half_width}] $high
set group [odb::dbGroup_create $region centre]

# The operation port inputs get the period less a 3.3 ns budget, so its
# cells stay in the gap beside their pins.
set halo [expr {round($::env(PEA_MACRO_HALO) * $dbu)}]
set gap_half [expr {round($::env(PEA_CENTRE_GAP) / 2.0 * $dbu)}]
set port_region [odb::dbRegion_create $block operation]
$port_region setRegionType INCLUSIVE
odb::dbBox_create $port_region [expr {$centre - $gap_half + $halo}] $low [expr {$centre + $gap_half - $halo}] \
    $memory_top
set port_group [odb::dbGroup_create $port_region operation]
set members 0
set port_members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_ring\.} [$inst getName]]} {
        $group addInst $inst
        incr members
    } elseif {[regexp {^u_op_port\.} [$inst getName]]} {
        $port_group addInst $inst
        incr port_members
    }
}
utl::info FLW 919 "$members ring cells held at the centre, $port_members operation port cells in the gap"

# read registers at the memory pins
# Left to the placer they gathered up to 480 um from their pins, and the
# memory drove 100 fF at its slowest output. They are fixed just outside the
# pin edge, in three rows above an upright memory and in the facing row
# beside a turned bank.
set rows {}
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_pitch [expr {round(3.78 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]
proc on_site {value core site} {
    expr {[$core xMin] + round(double($value - [$core xMin]) / $site) * $site}
}

set entries {}
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock] || [[$memory getMaster] getName] eq "pea_tile"} continue
    set box [$memory getBBox]
    set turned [expr {[$memory getOrient] in {R90 MXR90 R270 MYR90}}]
    set base [lindex [lmap y $row_ys {
        if {$y < [$box yMax] + $halo} continue
        set y
    }] 0]
    foreach pin [$memory getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {$turned} {
            set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
            set edge [expr {$side eq "east" ? [$box xMax] + $halo : [$box xMin] - $halo}]
            set row [expr {[$core yMin] + ($y - [$core yMin]) / $row_pitch * $row_pitch}]
            lappend entries [list $y $side $edge $row $pin]
        } else {
            lappend entries [list $x north $x $base $pin]
        }
    }
}

# register places by pin
set fixed 0
set taken {}
set upright 0
foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry along side edge base pin
    set loads [lmap sink [[$pin getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set sink
    }]
    set register [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [$register findITerm Q] eq "NULL"} continue
    set width [[$register getMaster] getWidth]
    if {$side eq "north"} {
        set y [expr {$base + ($upright % 3) * $row_pitch}]
        set left [on_site [expr {$edge - $width / 2}] $core $site]
        incr upright
    } else {
        set y $base
        set slot [expr {(($width + $site - 1) / $site) * $site}]
        set used [expr {[dict exists $taken $y,$edge] ? [dict get $taken $y,$edge] : 0}]
        dict set taken $y,$edge [expr {$used + $slot}]
        if {$side eq "east"} {
            set left [expr {[on_site [expr {$edge + $site / 2}] $core $site] + $used}]
        } else {
            set left [expr {[on_site [expr {$edge - $site / 2}] $core $site] - $used - $slot}]
        }
    }
    $register setOrient [dict get $rows $y]
    $register setLocation $left $y
    $register setPlacementStatus FIRM
    incr fixed
}
utl::info FLW 920 "$fixed memory read registers fixed at their pins"
