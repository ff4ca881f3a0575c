# Clock insertion delay and skew of pea_top with its tiles

source [file dirname [info script]]/flat_design.tcl

set insertion_limit $::env(PEA_INSERTION_LIMIT)
set skew_limit $::env(PEA_SKEW_LIMIT)
set judged [expr {[info exists ::env(PEA_JUDGED)] && $::env(PEA_JUDGED)}]

if {!$clock_tree} {
    puts "FAIL  clock tree ($design_note): this netlist has no clock tree to measure"
    exit 2
}

# Insertion is the late arrival of the rising edge, which every flop and
# memory here samples on, so it carries the 5% late derate. Skew is the
# spread of those arrivals.
set failures 0
foreach clock {clk clk_ring} {
    set sinks {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} {
            puts "FAIL  no arrival at [get_full_name $pin]"
            exit 2
        }
        lappend sinks [list $arrival [get_full_name $pin]]
    }
    if {![llength $sinks]} {
        puts "FAIL  $clock reaches no register"
        exit 2
    }
    set sinks [lsort -real -index 0 $sinks]
    lassign [lindex $sinks 0] early early_pin
    lassign [lindex $sinks end] late late_pin
    set skew [expr {$late - $early}]

    # memories by cell
    set memory_pins [lmap entry $sinks {
        lassign $entry arrival name
        set cell [get_cells -of_objects [get_pins $name]]
        if {![string match RM_* [get_property $cell ref_name]]} continue
        list $arrival $name
    }]
    set flops [expr {[llength $sinks] - [llength $memory_pins]}]

    set good [expr {$late <= $insertion_limit && $skew <= $skew_limit}]
    set verdict [expr {!$judged ? "info" : $good ? "pass" : "FAIL"}]
    if {$judged && !$good} {
        incr failures
    }
    puts [format "%s  %s: %d flops, %d memory clock pins, insertion %.3f to %.3f ns (limit %.2f), skew %.3f ns (limit %.2f)" \
        $verdict $clock $flops [llength $memory_pins] $early $late $insertion_limit $skew $skew_limit]
    puts "info    earliest $early_pin"
    puts "info    latest   $late_pin"
    if {[llength $memory_pins]} {
        set memory_pins [lsort -real -index 0 $memory_pins]
        puts [format "info    memory clock pins %.3f to %.3f ns" [lindex $memory_pins 0 0] [lindex $memory_pins end 0]]
    }
    foreach tile $tiles {
        set inside [lmap entry $sinks {
            if {![string match $tile/* [lindex $entry 1]]} continue
            lindex $entry 0
        }]
        if {[llength $inside]} {
            puts [format "info    %s flops %.3f to %.3f ns" $tile \
                [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside]]
        }
    }
}

set verdict [expr {!$judged ? "INFO" : $failures ? "FAIL" : "PASS"}]
puts "$verdict  clock tree ($design_note)"
exit [expr {$failures ? 1 : 0}]
