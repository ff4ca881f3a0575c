# pea_top linked flat with its tiles, one corner and mode

foreach name {PEA_ROOT PEA_LIBS PEA_MODE PEA_TOP_NETLIST PEA_TILE_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 2
    }
}
foreach path [concat $::env(PEA_LIBS) $::env(PEA_TOP_NETLIST) $::env(PEA_TILE_NETLIST)] {
    if {![file readable $path]} {
        puts "FAIL  missing $path"
        exit 2
    }
}

foreach lib $::env(PEA_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PEA_TILE_NETLIST)
read_verilog $::env(PEA_TOP_NETLIST)
link_design pea_top

set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "pea_tile"} {
        lappend tiles [get_full_name $cell]
    }
}
if {[llength $tiles] != 4} {
    puts "FAIL  the top holds [llength $tiles] tiles, not 4"
    exit 2
}

# parasitics, one file a level
set parasitics 0
if {[info exists ::env(PEA_TOP_SPEF)] && $::env(PEA_TOP_SPEF) ne ""} {
    read_spef $::env(PEA_TOP_SPEF)
    foreach tile $tiles {
        read_spef -path $tile $::env(PEA_TILE_SPEF)
    }
    set parasitics 1

    # The levels' networks must join at the tile pins, or nets that cross an
    # edge would be timed on half their wire.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        puts "FAIL  unreadable parasitics report: $annotation"
        exit 2
    }

    # Sign-off's extraction writes no network for an input that nothing
    # reads, so only drivers with loads count.
    set listed 0
    set loaded 0
    set unused {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found} $line]} {
            set listed [regexp {^Found \d+ unannotated drivers} $line]
            continue
        }
        set name [string trim $line]
        if {!$listed || $name eq ""} continue
        set driver [get_ports -quiet $name]
        if {$driver eq ""} {
            set driver [get_pins -quiet $name]
        }
        if {$driver eq ""} {
            puts "FAIL  unreadable driver in the parasitics report: $name"
            exit 2
        }
        set net [get_nets -quiet -of_objects $driver]
        set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
        if {[llength $loads]} {
            incr loaded
        } else {
            lappend unused $name
        }
    }
    if {$loaded + [llength $unused] != $unannotated} {
        puts "FAIL  parasitics report lists [expr {$loaded + [llength $unused]}] of $unannotated drivers"
        exit 2
    }
    if {$partial > 0 || $loaded > 10} {
        puts "FAIL  parasitics: $loaded drivers with loads without and $partial with part of their network"
        puts $annotation
        exit 2
    }
    # Spare cells leave their outputs open, so those are counted, not named.
    set spare_pattern {(^|/)spare_[^/]*/[^/]+$}
    set listed_unused [lsearch -all -inline -not -regexp $unused $spare_pattern]
    set open_spares [expr {[llength $unused] - [llength $listed_unused]}]
    if {$open_spares} {
        lappend listed_unused "$open_spares open outputs of spare cells"
    }
    puts "note  parasitics: $loaded drivers with loads without a network, [llength $unused] without loads ([join $listed_unused {, }])"
}

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read after the clocks are propagated.
set clock_tree [expr {[info exists ::env(PEA_CLOCK_TREE)] && $::env(PEA_CLOCK_TREE)}]
if {$clock_tree} {
    set ::clock_tree_built 1
}
source $::env(PEA_ROOT)/flow/pea_top.sdc
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

# Clock reconvergence pessimism is removed because the tiles share the trunk
# and their spine, and derate on that shared part is no real difference
# between launch and capture.
set ::sta_crpr_enabled 1

set corner_name [expr {[info exists ::env(PEA_CORNER)] ? $::env(PEA_CORNER) : ""}]
set design_note [format "%s, %s corner, %s, %s" $::env(PEA_MODE) $corner_name \
    [expr {$parasitics ? "extracted parasitics" : "no parasitics"}] \
    [expr {$clock_tree ? "propagated clocks" : "ideal clocks"}]]

# fault for the self-test
if {[info exists ::env(PEA_FAULT)] && $::env(PEA_FAULT) ne ""} {
    puts "note  fault applied: $::env(PEA_FAULT)"
    source $::env(PEA_FAULT)
}

# spare flops, against the count that the levels' DEFs place
set spare_flops [lsort [lmap cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {(^|/)spare_[^/]*$} $name]} continue
    set name
}]]
if {[info exists ::env(PEA_SPARE_FLOPS)] && $::env(PEA_SPARE_FLOPS) ne ""} {
    set placed_spares $::env(PEA_SPARE_FLOPS)
    if {[catch {dict get $placed_spares pea_top} top_spares] || [catch {dict get $placed_spares pea_tile} tile_spares]
        || ![string is integer -strict $top_spares] || ![string is integer -strict $tile_spares]} {
        puts "FAIL  unreadable spare flop counts: $placed_spares"
        exit 2
    }
    set expected_spares [expr {$top_spares + [llength $tiles] * $tile_spares}]
    if {[llength $spare_flops] != $expected_spares} {
        puts "FAIL  spare flops: [llength $spare_flops] in the netlists, $expected_spares placed ($top_spares in the top, $tile_spares in each tile)"
        exit 2
    }
}
