# Ten worst setup endpoints of the flat design, one path each, as table lines
# Sourced after flat_design.tcl in the same session. Times are in ns.

set path_count 10

# A figure that a path does not define (the launch clock of a path from an
# input port) is shown as "-".
proc figure {value} {
    if {$value eq "-"} {
        return -
    }
    if {![string is double -strict $value] || abs($value) > 1e6} {
        puts "FAIL  worst paths: unreadable figure $value"
        exit 2
    }
    return [format %.3f $value]
}

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Tile cells sit under the tile instance (u_tile3/...), the top's cells carry
# their module in the name (u_slice1.window_q...).
proc scope {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_full_name $pin]
    if {[regexp {^(u_tile\d+)/} $name -> tile]} {
        return $tile
    }
    if {[regexp {^([^./]+)\.} $name -> module]} {
        return $module
    }
    return top
}

proc where {start end} {
    set from [scope $start]
    set to [scope $end]
    if {$from ne $to} {
        return "$from -> $to"
    }
    return [expr {$from in {top port} ? "top" : "inside $from"}]
}

# A cell input or an output port ends a wire delay, any other pin a cell delay.
proc is_load {pin} {
    set direction [get_property $pin direction]
    if {[get_property $pin is_port]} {
        return [expr {$direction eq "output"}]
    }
    return [expr {$direction eq "input"}]
}

# The launching edge is the latest clock arrival at the register before its
# output changes. The edge's own time is taken off, so that launch and
# capture are both latencies.
proc launch_latency {start clock output_arrival} {
    if {[get_property $start is_port] || $clock eq "NULL"} {
        return {- -}
    }
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
    if {[llength $clock_pins] != 1} {
        return {- -}
    }
    set edges [lmap time [$clock waveform] { ns $time }]
    set latency -
    set latest -
    foreach transition {rise fall} edge $edges {
        set arrival [get_property $clock_pins arrival_max_$transition]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6 || $arrival > $output_arrival} continue
        if {$latest eq "-" || $arrival > $latest} {
            set latest $arrival
            set latency [expr {$arrival - $edge}]
        }
    }
    return [list $latest $latency]
}

# one table line of a path
proc path_line {label rank end} {
    set points [get_property $end points]
    set start [get_property [lindex $points 0] pin]
    set endpoint [get_property $end endpoint]

    set cells 0.0
    set wires 0.0
    set levels 0
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin is_hierarchical]} continue
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {[is_load $pin]} {
            set wires [expr {$wires + $step}]
        } else {
            set cells [expr {$cells + $step}]
            incr levels
        }
    }

    # A path bounded by a delay alone has no clock latency.
    set output_arrival [get_property [lindex $points 0] arrival]
    set capture [ns [$end target_clk_delay]]
    set launch -
    set skew -
    if {[$end is_check] || [$end is_output_delay]} {
        lassign [launch_latency $start [$end source_clk] $output_arrival] launch_arrival launch
        if {$launch ne "-"} {
            set cells [expr {$cells + $output_arrival - $launch_arrival}]
            set skew [expr {$capture + [ns [$end check_crpr]] - $launch}]
        }
    }

    return [format "%-8s %2s  %s  %s  %s  %s  %s  %s  %3d  %s  %-12s  %-12s  %s  %s  %s" $label $rank \
        [figure [get_property $end slack]] [figure $launch] [figure $capture] [figure $skew] \
        [figure $cells] [figure $wires] $levels [figure [ns [$end margin]]] [string map {" " _} [$end check_role]] \
        [string map {" " _} [$end path_group_name]] [get_full_name $start] [get_full_name $endpoint] [where $start $endpoint]]
}

# worst endpoints of every group, then the worst of all
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    if {[$end is_unconstrained]} continue
    lappend ends [list [get_property $end slack] $end]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]]
if {[llength $ends] < $path_count} {
    puts "FAIL  worst paths: [llength $ends] constrained setup endpoints, $path_count needed"
    exit 2
}

puts "# rank slack launch capture skew cells wires levels check role group startpoint endpoint where"
puts "# clock arrivals are latencies from the edge, skew is capture minus launch with the CRPR credit,"
puts "# cells include the launch register's clock to output, levels count the cells after it"
set rank 0
foreach entry $ends {
    puts [path_line path [incr rank] [lindex $entry 1]]
}

# Endpoints named in PEA_WORST_ENDPOINTS (one a line, the worst of an
# earlier run, say) are shown too, so that two runs compare path by path.
if {[info exists ::env(PEA_WORST_ENDPOINTS)] && $::env(PEA_WORST_ENDPOINTS) ne ""} {
    set stream [open $::env(PEA_WORST_ENDPOINTS)]
    set names [split [string trim [read $stream]] \n]
    close $stream
    foreach name $names {
        set pin [sta::find_pin [string trim $name]]
        if {$pin eq "NULL"} {
            puts "FAIL  worst paths: no pin $name"
            exit 2
        }
        set found [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $found] || [[lindex $found 0] is_unconstrained]} {
            puts "FAIL  worst paths: no constrained setup path to $name"
            exit 2
        }
        puts [path_line endpoint - [lindex $found 0]]
    }
}
