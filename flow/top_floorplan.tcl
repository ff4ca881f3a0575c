# After the top's floorplan: macros first, since the pins follow their rows
source $::env(PEA_FLOW)/top_macros.tcl

# the router's own settings for the top, where it has any
if {[env_var_exists_and_non_empty PEA_ROUTER_SETTINGS_TCL]} {
    source $::env(PEA_ROUTER_SETTINGS_TCL)
}
source $::env(PEA_FLOW)/floorplan_cells.tcl

# The operation port and the ring sit at the centre, beside their pins. Left
# free, the placer draws the ring's shift register towards the slices and
# tiles that its configuration reaches, millimetres from ring_in.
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

# The legalizer keeps every other cell out of a region. The ring's region
# therefore starts above the strip along the memory pins, which their read
# registers, drivers and clock buffers need.
set region [odb::dbRegion_create $block centre]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre - $half_width}] \
    [expr {$memory_top + round($::env(PEA_PIN_STRIP) * $dbu)}] [expr {$centre + $half_width}] $high
set group [odb::dbGroup_create $region centre]

# The operation port's input paths get the period less a 3.3 ns budget, so
# its cells stay in the gap between the memories, beside their pins.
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

# Read registers at the memory pins
# Each A_DOUT pin feeds one read register. Left to the placer, the registers
# gather near the memory's middle, up to 480 um from their pins, and the
# memory then drives 100 fF of wire at its slowest output. They are fixed in
# three rows just above their pins.
set rows {}
foreach row [$block getRows] {
    dict set rows [lindex [$row getOrigin] 1] [$row getOrient]
}
set site [expr {round(0.48 * $dbu)}]
set entries {}
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock] || [[$memory getMaster] getName] eq "pea_tile"} continue
    set base [lindex [lsort -integer [lmap y [dict keys $rows] {
        if {$y < [[$memory getBBox] yMax] + $halo} continue
        set y
    }]] 0]
    foreach pin [$memory getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        lappend entries [list [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}] $base $pin]
    }
}

# Neighbouring pins take turns over the three rows, across memory edges too.
set fixed 0
foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x base pin
    set loads [lmap sink [[$pin getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        set sink
    }]
    set register [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [$register findITerm Q] eq "NULL"} continue
    set y [expr {$base + ($fixed % 3) * round(3.78 * $dbu)}]
    set left [expr {$x - [[$register getMaster] getWidth] / 2}]
    set left [expr {[$core xMin] + round(double($left - [$core xMin]) / $site) * $site}]
    $register setOrient [dict get $rows $y]
    $register setLocation $left $y
    $register setPlacementStatus FIRM
    incr fixed
}
utl::info FLW 920 "$fixed memory read registers fixed at their pins"
