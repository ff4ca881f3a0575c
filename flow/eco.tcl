# ECO on the routed and filled database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(PEA_FLOW)/via_resistance.tcl
source $::env(PEA_FLOW)/corner_parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]

# extraction and corner scaling
proc extract_corners {} {
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    signoff_extraction $spef
    read_corner_spef $spef [file rootname $spef] $::env(CORNERS)
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# pin positions by net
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

source $::env(PEA_FLOW)/eco_decaps.tcl
extract_corners

# clock tree evening, where the level asks
# The plain fill stays in until the tree is evened. The tree repair
# legalizes each round and fills the gaps it leaves with the fill cells it
# finds in the design; with only decaps there it met a gap of one to three
# sites and undid the round (DPL-0002).
if {[env_var_exists_and_non_empty PEA_ECO_TREE_TCL]} {
    source $::env(PEA_ECO_TREE_TCL)
    extract_corners
}

# plain fill out, decaps stay
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
    }
}
set known_cells [cell_names $block]

# tile clock pins
# The nets changed here stay open until the repair's nets are routed below.
if {[env_var_exists_and_non_empty PEA_TILE_LATENCY]} {
    source $::env(PEA_FLOW)/top_tile_clocks.tcl
}

# own buffer at a port pin
proc port_buffer {bterm net loads} {
    set block [ord::get_db_block]
    set name port_buffer_[regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set inner [odb::dbNet_create $block ${name}_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach pin $loads {
            $pin disconnect
            $pin connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        set driver [$net getFirstOutput]
        $driver disconnect
        $driver connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

set before [net_shapes $block]
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN)

# Sign-off wants a buffer at every signal port, and a repair that rebuilds
# logic can take one away, so we put them back.
set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
set port_buffer_reach [expr {$::env(PEA_PORT_BUFFER_REACH) * [$block getDbUnitsPerMicron]}]
set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
    set loads [lmap pin [$net getITerms] {
        if {![$pin isInputSignal] || [[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set pin
    }]
    if {[$bterm getIoType] eq "INPUT"} {
        if {![llength $loads]} continue
        # A lone buffer counts only within PEA_PORT_BUFFER_REACH of the pin,
        # because a repair buffer far inside leaves the pin driving the long
        # wire.
        if {[llength $loads] == 1} {
            set inst [[lindex $loads 0] getInst]
            set pin_box [[lindex [$bterm getBPins] 0] getBBox]
            set cell_box [$inst getBBox]
            set distance [expr {abs([$cell_box xMin] - [$pin_box xMin]) + abs([$cell_box yMin] - [$pin_box yMin])}]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                && $distance <= $port_buffer_reach} continue
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [regexp {^sg13g2_(buf|tie)} [[[$driver getInst] getMaster] getName]]} continue
    }
    port_buffer $bterm $net $loads
    incr restored
}
utl::info FLW 931 "$restored port buffers put back"
clear_decaps $block $known_cells
detailed_placement
check_placement -verbose

# unroute changed nets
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
utl::info FLW 930 "$touched nets touched by the repair"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments
repair_antennas
detailed_route {*}$arguments
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_corners

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
