# Nets left open by the last ECO round, routed again
# The ECO round's antenna repair can leave a net in two pieces with no
# routing marker (run compact-route-4: one net), so nets that extract in
# pieces get their wires torn up and routed afresh.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PEA_FLOW)/via_resistance.tcl
source $::env(PEA_FLOW)/corner_parasitics.tcl
set block [ord::get_db_block]

proc open_nets {round} {
    set spef $::env(RESULTS_DIR)/5_7_opens_$round.spef
    signoff_extraction $spef
    read_corner_spef $spef [file rootname $spef] $::env(CORNERS)
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> count]} {
        utl::error FLW 975 "the annotation report has no count of partly annotated drivers"
    }
    set tail [string range $text [string first "partially unannotated" $text] end]
    set nets {}
    foreach line [lrange [split $tail "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            utl::error FLW 976 "no pin $name in the annotation report"
        }
        lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
    if {[llength $nets] != $count} {
        utl::error FLW 977 "$count partly annotated drivers but [llength $nets] nets found"
    }
    return [lsort -unique $nets]
}

set nets [open_nets 1]
utl::info FLW 978 "[llength $nets] nets extracted in pieces: [lrange $nets 0 9]"
if {[llength $nets]} {
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_7_opens_drc.rpt -verbose 1
    set left [open_nets 2]
    if {[llength $left]} {
        utl::error FLW 979 "[llength $left] nets still open: [lrange $left 0 9]"
    }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
