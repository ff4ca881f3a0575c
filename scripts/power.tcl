# Flat power of pea_top from one bench run

source [file dirname [info script]]/flat_design.tcl

set run $::env(PEA_RUN)
if {![file readable $::env(PEA_ACTIVITY)]} {
    puts "FAIL  missing activity $::env(PEA_ACTIVITY)"
    exit 2
}
read_saif -scope $::env(PEA_ACTIVITY_SCOPE) $::env(PEA_ACTIVITY)

# decap leakage
# The netlists leave the decap cells out, so each one placed is added here
# as an instance without pins. A tile's count is taken once for each tile.
if {[info exists ::env(PEA_DECAPS)] && $::env(PEA_DECAPS) ne ""} {
    set entries {}
    set level ""
    set words $::env(PEA_DECAPS)
    for {set index 0} {$index < [llength $words]} {} {
        set word [lindex $words $index]
        if {$word in {pea_tile pea_top}} {
            set level $word
            incr index
            continue
        }
        lappend entries $level $word [lindex $words [expr {$index + 1}]]
        incr index 2
    }
    set added 0
    foreach {level master count} $entries {
        set cell [get_lib_cells -quiet */$master]
        if {$cell eq "" || ![string is integer -strict $count] || $level ni {pea_tile pea_top}} {
            puts "FAIL  unreadable decap count: $level $master $count"
            exit 2
        }
        set copies [expr {$level eq "pea_tile" ? [llength $tiles] : 1}]
        for {set index 0} {$index < $count * $copies} {incr index} {
            make_instance ${level}_${master}_$index $cell
            incr added
        }
    }
    puts "note  $run: leakage of $added decap cells added"
}

# Every pin must take its activity from the run, clock pins included, or
# stopped clocks would count as running.
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    puts "FAIL  unreadable annotation report: $annotation"
    exit 2
}
set share [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
if {$share < 95.0} {
    puts [format "FAIL  %s: only %.1f%% of pins have activity from the run" $run $share]
    exit 2
}

report_power -digits 4

# Six groups (total, sequential, combinational, clock, macro, pad), each as
# internal, switching, leakage and total.
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
    puts "FAIL  unexpected power figures: $figures"
    exit 2
}
set milliwatts [lmap index {3 7 11 15 19 23} { expr {1000.0 * [lindex $figures $index]} }]
lassign $milliwatts total sequential combinational clock macro pad
set cells [expr {$total - $macro - $pad}]
puts [format "POWER %s cells %.4f sequential %.4f combinational %.4f clock %.4f macros %.4f annotated %.1f" \
    $run $cells $sequential $combinational $clock $macro $share]

# spare flops
# Their clock pins toggle with their leaves and are in the figures above.
# Each must take its activity from the run, or from its clock where the
# timer reads an ungated leaf as the clock itself.
set spare_power 0.0
set running 0
foreach name $spare_flops {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
        puts "FAIL  spare flop $name has no clock pin"
        exit 2
    }
    lassign [get_property $clock_pin activity] density duty origin
    if {$origin ni {saif clock}} {
        puts "FAIL  $run: the clock pin of spare flop $name has no activity from the run ($origin)"
        exit 2
    }
    incr running [expr {$density > 0}]
    set spare_power [expr {$spare_power + 1000.0 * [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]}]
}
set top_spares [llength [lsearch -all -regexp $spare_flops {^spare_}]]
puts [format "SPARES %s flops %d top %d running %d power %.4f" $run [llength $spare_flops] $top_spares $running $spare_power]
