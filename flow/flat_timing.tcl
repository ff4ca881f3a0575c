# Flat timing of the routed top with the routed tiles inside it
foreach library $::env(PEA_LIBS) {
    read_liberty $library
}
read_verilog $::env(PEA_TILE_NETLIST)
read_verilog $::env(PEA_TOP_NETLIST)
link_design pea_top
read_spef $::env(PEA_TOP_SPEF)
foreach tile [get_cells -filter "ref_name == pea_tile" *] {
    read_spef -path [get_full_name $tile] $::env(PEA_TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]

proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {[regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
        return [list $clock $early $late]
    }
    return {}
}

proc summary {label values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-32s %6d pins  min %.3f  mean %.3f  max %.3f  skew %.3f ns" $label [llength $values] \
        [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# insertion delay to every clock pin
set groups {}
foreach pin [all_registers -clock_pins] {
    set found [clock_arrival $pin]
    if {![llength $found]} continue
    lassign $found clock early late
    set name [get_full_name $pin]
    set level [expr {[string match u_tile* $name] ? "tiles" : "top"}]
    if {[string match */A_CLK $name]} {
        set level memories
    }
    dict lappend groups "$clock $level" $late
    dict lappend groups "$clock all" $late
}
foreach key [lsort [dict keys $groups]] {
    summary $key [dict get $groups $key]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_checks -path_delay max -through [get_pins -hierarchical u_tile*/sw_*] -digits 3
