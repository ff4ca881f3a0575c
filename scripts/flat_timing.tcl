# Setup and hold slack of pea_top timed flat across the tile boundaries

source [file dirname [info script]]/flat_design.tcl

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
foreach value [list $setup $hold $setup_tns $hold_tns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        puts "FAIL  no slack found ($value): the design is unconstrained"
        exit 2
    }
}

# paths through tile pins, seen only flat
set edge_pins [get_pins [lmap tile $tiles { string cat $tile /* }]]
foreach {delay name} {max setup min hold} {
    set paths [find_timing_paths -through $edge_pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts "FAIL  no $name path crosses a tile edge"
        exit 2
    }
    set path [lindex $paths 0]
    puts [format "info  across tile edges, %s %.3f ns: %s to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "worst setup path"
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3
puts "worst hold path"
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -digits 3

set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "%s  flat timing (%s): setup %.3f ns (TNS %.3f, %d endpoints), hold %.3f ns (TNS %.3f, %d endpoints)" \
    $verdict $design_note [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] $setup_count \
    [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns] $hold_count]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
