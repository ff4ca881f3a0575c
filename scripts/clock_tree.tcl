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
set clocked [dict create]
foreach clock {clk clk_ring} {
    set sinks {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} {
            puts "FAIL  no arrival at [get_full_name $pin]"
            exit 2
        }
        lappend sinks [list $arrival [get_full_name $pin]]
        dict set clocked [get_full_name $pin] [list $arrival $clock]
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

# A register that no clock reaches would drop out of the figures above.
set unmeasured 0
set unclocked [lmap pin [all_registers -clock_pins] {
    if {[dict exists $clocked [get_full_name $pin]]} continue
    get_full_name $pin
}]
if {[llength $unclocked]} {
    puts "FAIL  register clock pins reached by no clock: [llength $unclocked] ([join [lrange $unclocked 0 9] {, }])"
    incr unmeasured
}

# spare flops, each with its arrival
set measured {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[file dirname $name] in $spare_flops && [dict exists $clocked $name]} {
        lappend measured $name
    }
}
set top_count [llength [lsearch -all -regexp $spare_flops {^spare_}]]
set spare_note [format "%d in the top, %d in the tiles" $top_count [expr {[llength $spare_flops] - $top_count}]]
set arrivals [lmap pin $measured { lindex [dict get $clocked $pin] 0 }]
if {[llength $measured] != [llength $spare_flops]} {
    puts "FAIL  spare flops: [llength $measured] of [llength $spare_flops] measured above ($spare_note)"
    incr unmeasured
} elseif {[llength $spare_flops]} {
    puts [format "info  spare flops: %d of %d measured above (%s), %.3f to %.3f ns, listed below" \
        [llength $measured] [llength $spare_flops] $spare_note \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
} else {
    puts "info  spare flops: none"
}
if {[llength $measured]} {
    puts "spare flop clock pins, arrival in ns"
    foreach pin $measured {
        lassign [dict get $clocked $pin] arrival clock
        puts [format "    %-32s %.3f %s" $pin $arrival $clock]
    }
}

# Registers left out fail at either corner.
set verdict [expr {$unmeasured ? "FAIL" : !$judged ? "INFO" : $failures ? "FAIL" : "PASS"}]
puts "$verdict  clock tree ($design_note)"
exit [expr {$verdict eq "FAIL" ? 1 : 0}]
