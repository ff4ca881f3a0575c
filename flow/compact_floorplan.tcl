# Compact top setup after the floorplan, macros first
source $::env(PEA_FLOW)/compact_macros.tcl

# Rows are cut round the halos before any cell is fixed, because a row
# holding a placed cell is no longer cut.
cut_rows -halo_width_x $::env(PEA_MACRO_HALO) -halo_width_y $::env(PEA_MACRO_HALO)

# tile channels
# They hold no cells and keep no rows, down to the row below the tiles,
# whose followpins no strap of one of the nets would reach.
set tile_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pea_tile"} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set channel_reach [expr {round(($::env(PEA_MACRO_HALO) + 3.78) * $dbu)}]
set channel_rows 0
foreach row [$block getRows] {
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

# centre passage
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set passage_west [$core xMin]
set passage_east [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "pea_tile"} continue
    if {[$box xMax] < $centre} {
        set passage_west [expr {max($passage_west, [$box xMax])}]
    } elseif {[$box xMin] > $centre} {
        set passage_east [expr {min($passage_east, [$box xMin])}]
    }
}
set halo [expr {round($::env(PEA_MACRO_HALO) * $dbu)}]
set row_pitch [expr {round(3.78 * $dbu)}]

# operation port and ring beside their pins
# The port inputs get the period less a 3.3 ns budget and ring_update
# reaches the ring's clock gate within 4 ns in shift mode, so both stay in
# the passage's foot, each in a band of PEA_PORT_ROWS and PEA_RING_ROWS rows.
# The legalizer keeps every other cell out of a region, so the bands are
# sized to their cells.
set band_low [$core yMin]
set port_top [expr {$band_low + $::env(PEA_PORT_ROWS) * $row_pitch}]
set ring_top [expr {$port_top + $::env(PEA_RING_ROWS) * $row_pitch}]
set port_region [odb::dbRegion_create $block operation]
$port_region setRegionType INCLUSIVE
odb::dbBox_create $port_region [expr {$passage_west + $halo}] $band_low [expr {$passage_east - $halo}] $port_top
set port_group [odb::dbGroup_create $port_region operation]
set region [odb::dbRegion_create $block centre]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$passage_west + $halo}] $port_top [expr {$passage_east - $halo}] $ring_top
set group [odb::dbGroup_create $region centre]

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
utl::info FLW 919 "$members ring cells held at the centre, $port_members operation port cells in the passage"

# read registers at the memory pins
# Left to the placer they gathered far from their pins, and the memory drove
# 100 fF at its slowest output. They are fixed in the three rows next to
# the pin edge: above a row in MX, below one in R0.
set rows {}
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $rows]]
set site [expr {round(0.48 * $dbu)}]
proc on_site {value core site} {
    expr {[$core xMin] + round(double($value - [$core xMin]) / $site) * $site}
}

set fixed 0
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock] || [[$memory getMaster] getName] eq "pea_tile"} continue
    set box [$memory getBBox]
    if {[$memory getOrient] eq "MX"} {
        set bases [lrange [lmap y $row_ys {
            if {$y < [$box yMax] + $halo} continue
            set y
        }] 0 2]
    } else {
        set bases [lrange [lreverse [lmap y $row_ys {
            if {$y + $row_pitch > [$box yMin] - $halo} continue
            set y
        }]] 0 2]
    }
    set entries {}
    foreach pin [$memory getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        set pin_box [$pin getBBox]
        lappend entries [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $pin]
    }
    set index 0
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry x pin
        set loads [lmap sink [[$pin getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            set sink
        }]
        set register [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || [$register findITerm Q] eq "NULL"} continue
        set y [lindex $bases [expr {$index % [llength $bases]}]]
        $register setOrient [dict get $rows $y]
        $register setLocation [on_site [expr {$x - [[$register getMaster] getWidth] / 2}] $core $site] $y
        $register setPlacementStatus FIRM
        incr index
        incr fixed
    }
}
utl::info FLW 920 "$fixed memory read registers fixed at their pins"

# channels kept for the SRAMs' own cells
# The placer filled the channels with the slices' window logic, and global
# routing overflowed along them, so their free rows are soft blockages:
# repair and hold buffers may still stand there.
set memory_rows {}
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock] || [[$memory getMaster] getName] eq "pea_tile"} continue
    dict lappend memory_rows [[$memory getBBox] yMin] $memory
}
set row_keys [lsort -integer [dict keys $memory_rows]]
set soft 0
foreach lower $row_keys upper [lrange $row_keys 1 end] {
    if {$upper eq ""} break
    set below [dict get $memory_rows $lower]
    set above [dict get $memory_rows $upper]
    if {[[lindex $below 0] getOrient] ne "MX" || [[lindex $above 0] getOrient] ne "R0"} continue
    set bottom [expr {[[[lindex $below 0] getBBox] yMax] + $halo}]
    set top [expr {[[[lindex $above 0] getBBox] yMin] - $halo}]
    foreach side {west east} {
        set xs {}
        foreach memory [concat $below $above] {
            set box [$memory getBBox]
            if {($side eq "west") == ([$box xMax] < $centre)} {
                lappend xs [$box xMin] [$box xMax]
            }
        }
        if {![llength $xs]} continue
        set blockage [odb::dbBlockage_create $block [tcl::mathfunc::min {*}$xs] $bottom \
            [tcl::mathfunc::max {*}$xs] $top]
        $blockage setSoft
        incr soft
    }
}
utl::info FLW 967 "$soft soft blockages over the SRAM channels"
