# Worst setup and hold slack at each signal port

proc require {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "FAIL  $name is not set"
            exit 2
        }
    }
}
proc require_files {names} {
    require $names
    foreach name $names {
        foreach path $::env($name) {
            if {![file readable $path]} {
                puts "FAIL  missing $path"
                exit 2
            }
        }
    }
}
require {PEA_ROOT PEA_LEVEL PEA_SIDE PEA_MODE PEA_CORNER PEA_TABLE}
set level $::env(PEA_LEVEL)
set side $::env(PEA_SIDE)
if {$level ni {top tile} || $side ni {layout model}} {
    puts "FAIL  unknown level or side: $level $side"
    exit 2
}

# design and parasitics
if {$side eq "model"} {
    require_files {PEA_MODEL_LIB PEA_MODEL_WRAPPER}
    read_liberty $::env(PEA_MODEL_LIB)
    read_verilog $::env(PEA_MODEL_WRAPPER)
    link_design pea_${level}_model
} else {
    require_files {PEA_LIBS PEA_TILE_NETLIST PEA_TILE_SPEF}
    foreach lib $::env(PEA_LIBS) {
        read_liberty $lib
    }
    if {[info exists ::env(PEA_TILE_LIB)] && $::env(PEA_TILE_LIB) ne ""} {
        # the top with its tiles as Liberty views, as sign-off times it
        require_files {PEA_TOP_NETLIST PEA_TOP_SPEF}
        read_liberty $::env(PEA_TILE_LIB)
        read_verilog $::env(PEA_TOP_NETLIST)
        link_design pea_top
        read_spef $::env(PEA_TOP_SPEF)
    } elseif {$level eq "top"} {
        read_verilog $::env(PEA_TILE_NETLIST)
        require_files {PEA_TOP_NETLIST PEA_TOP_SPEF}
        read_verilog $::env(PEA_TOP_NETLIST)
        link_design pea_top
        read_spef $::env(PEA_TOP_SPEF)
        foreach cell [get_cells *] {
            if {[get_property $cell ref_name] eq "pea_tile"} {
                read_spef -path [get_full_name $cell] $::env(PEA_TILE_SPEF)
            }
        }
    } else {
        read_verilog $::env(PEA_TILE_NETLIST)
        link_design pea_tile
        read_spef $::env(PEA_TILE_SPEF)
    }
    # every driver must have its network from the parasitics
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        puts "FAIL  unreadable parasitics report: $annotation"
        exit 2
    }
    puts "info  parasitics: $unannotated drivers without a network, $partial with part of one"
    if {$unannotated || $partial} {
        puts $annotation
    }
    if {$partial} {
        puts "FAIL  parasitics: $partial drivers with part of their network"
        exit 2
    }
    set ::clock_tree_built 1
}

# constraints
if {[info exists ::env(PEA_SDC_FILE)] && $::env(PEA_SDC_FILE) ne ""} {
    require_files PEA_SDC_FILE
    set handle [open $::env(PEA_SDC_FILE)]
    set text [read $handle]
    close $handle
    set text [regsub -all -line {^current_design .*$} $text {}]
    if {[info exists ::env(PEA_SDC_PORTS)] && $::env(PEA_SDC_PORTS)} {
        set references [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
        puts "info  $references reference pins taken out"
    }
    set sdc [file rootname $::env(PEA_TABLE)].sdc
    set handle [open $sdc w]
    puts -nonewline $handle $text
    close $handle
    read_sdc $sdc
} elseif {$side eq "layout"} {
    source $::env(PEA_ROOT)/flow/pea_$level.sdc
} else {
    puts "FAIL  the model side needs PEA_SDC_FILE"
    exit 2
}
set_propagated_clock [all_clocks]
set ::sta_crpr_enabled 1

# worst slack of one kind through a port
proc port_slack {port delay} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
        return none
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return none
    }
    return [format %.4f $slack]
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set handle [open $::env(PEA_TABLE) w]
set count 0
foreach port [lsort -dictionary -unique [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports} continue
    set object [get_ports $port]
    puts $handle "$port [port_slack $object max] [port_slack $object min]"
    incr count
}
close $handle
puts "info  $count ports of pea_$level ($side, $::env(PEA_MODE), $::env(PEA_CORNER) corner) in $::env(PEA_TABLE)"
