# Second ECO round on the routed top
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PEA_FLOW)/via_resistance.tcl
source $::env(PEA_FLOW)/corner_parasitics.tcl
source $::env(PEA_FLOW)/antenna_diodes.tcl
set ::clock_tree_built 1
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc extract_corners {} {
    set spef $::env(RESULTS_DIR)/5_5_eco_design.spef
    signoff_extraction $spef
    read_corner_spef $spef [file rootname $spef] $::env(CORNERS)
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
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

# plain fill out, decaps stay
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
    }
}

extract_corners
report_check_types -max_slew -max_capacitance -violators

source $::env(PEA_FLOW)/eco_decaps.tcl
set cells [cell_names $block]
set before [net_shapes $block]
global_route -start_incremental

# memory and port clocks again
# The routed tree and the first repairs move these clocks, so they are set
# again against readers and the mean, without new parasitics for the few new
# nets.
set ::tree_refresh {}
set ::port_clock_lag 0.1
source $::env(PEA_FLOW)/top_memory_clocks.tcl

# steep register clocks
# The tree repair can leave a leaf driver hundreds of microns from its
# registers (500 um on one slice's read registers), and sign-off allows
# 0.15 ns of clock slew at the typical corner, about 0.19 ns at the slow one.
# A driver whose register clock pins pass 0.17 ns here gets the next size.
set leaf_sizes [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
    sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 \
    sg13g2_inv_8 sg13g2_inv_16]
set leaves {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= 0.17} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set leaf [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$leaf eq "NULL" || [lsearch -exact $leaves $leaf] >= 0} continue
    set master [[$leaf getMaster] getName]
    if {![dict exists $leaf_sizes $master]} continue
    $leaf swapMaster [[ord::get_db] findMaster [dict get $leaf_sizes $master]]
    clear_decaps_under $leaf
    lappend leaves $leaf
}
utl::info FLW 948 "[llength $leaves] clock leaf drivers made stronger"

# setup and hold repair
# The setup repair keeps 0.05 ns in hand, because the clock changes above
# move the read paths and sign-off read the last setup miss 0.016 ns worse
# than this round's own extraction.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $::env(PEA_ECO_HOLD_MARGIN)

# slew and load repair
# First-round hold buffers can stand hundreds of microns from a memory pin,
# and their wires break the memory's 0.6 ns slew limit.
# The case on scan_mode is lifted because it hides those nets from the
# repair, while sign-off still checks them.
# A slew margin of 10% is kept, because sign-off's timer reads long routed
# nets up to 2% slower than ours (0.815 ns against a 0.8 ns limit on a 1 mm
# net that our timer passed). Nets driven by a tile's output are left out:
# the repair can't speed up the tile's driver, and its buffers on them came
# out slower than the nets were (0.896 ns).
proc slew_repair {block} {
    set tile_outputs {}
    foreach tile [$block getInsts] {
        if {[[$tile getMaster] getName] ne "pea_tile"} continue
        foreach pin [$tile getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && [[$pin getMTerm] getIoType] eq "OUTPUT" && ![$net isDoNotTouch]} {
                lappend tile_outputs $net
                $net setDoNotTouch 1
            }
        }
    }
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin 10
    set_case_analysis [expr {$::env(PEA_MODE) eq "shift"}] [get_ports scan_mode]
    foreach net $tile_outputs {
        $net setDoNotTouch 0
    }
    utl::info FLW 937 "[llength $tile_outputs] tile output nets kept from the slew repair"
}

# antenna diodes at new gates behind tiles
proc tile_output_diodes {block cells} {
    set diodes 0
    foreach tile [$block getInsts] {
        if {[[$tile getMaster] getName] ne "pea_tile"} continue
        foreach pin [$tile getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [[$pin getMTerm] getIoType] ne "OUTPUT"} continue
            foreach sink [$net getITerms] {
                set cell [$sink getInst]
                if {![$sink isInputSignal] || [[$cell getMaster] isBlock] || [dict exists $cells [$cell getName]]} continue
                set box [$cell getBBox]
                antenna_diode $net [expr {[$box xMax] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                    [diode_name "[$cell getName]/[[$sink getMTerm] getName]"]
                incr diodes
            }
        }
    }
    utl::info FLW 932 "$diodes antenna diodes at new gates on tile outputs"
}

# placement and wires of what changed
proc route_changes {block cells before} {
    clear_decaps $block $cells
    detailed_placement
    check_placement -verbose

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
    utl::info FLW 933 "$touched nets touched by the repair"
    global_route -end_incremental

    set arguments [list -output_drc $::env(REPORTS_DIR)/5_5_eco_design_drc.rpt -verbose 1]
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
}

proc limit_misses {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    puts $text
    regexp -all {VIOLATED} $text
}

slew_repair $block
tile_output_diodes $block $cells
route_changes $block $cells $before
extract_corners

# last slew pass
# This round's own routing can detour a net over the SRAM rows again (an
# SRAM address at 1.09 ns after the second round), so nets over a limit now
# get one more slew repair and are routed again.
if {[limit_misses]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
            odb::dbInst_destroy $inst
        }
    }
    set cells [cell_names $block]
    set before [net_shapes $block]
    global_route -start_incremental
    slew_repair $block
    tile_output_diodes $block $cells
    route_changes $block $cells $before
    extract_corners
    limit_misses
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
