# CI checks of a routed level

set name $::env(PEA_NAME)
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set failures 0
set excused 0

# A slack or router DRC miss passes only where signoff/pending lists it.
set pending {}
if {[file exists $::env(PEA_PENDING)]} {
    set handle [open $::env(PEA_PENDING)]
    foreach line [split [read $handle] "\n"] {
        set key [lindex [regexp -inline {^\s*([^#\s]\S*)} $line] 1]
        if {$key ne ""} {
            lappend pending [split $key :]
        }
    }
    close $handle
}

# A route_CHECK_NAME row has no colon, so sign-off doesn't read it as a miss
# of its own.
proc listed {check item} {
    foreach row $::pending {
        if {[llength $row] == 1 && [lindex $row 0] eq "route_${check}_$::name"} {
            return 1
        }
        set row_item [join [lrange $row 2 end] :]
        if {[string match [lindex $row 0] $::name] && [lindex $row 1] eq $check
            && ($row_item eq "" || [string match $row_item $item])} {
            return 1
        }
    }
    return 0
}

# excusable and hard checks
proc judge {passed check item text {excusable 0}} {
    if {$passed} {
        puts "pass     $check $item: $text"
    } elseif {$excusable && [listed $check $item]} {
        puts "pending  $::name:$check:$item: $text"
        incr ::excused
    } else {
        puts "FAIL     $::name:$check:$item: $text"
        incr ::failures
    }
}

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(PEA_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(PEA_ODB)

# fault for the self-test
if {[info exists ::env(PEA_FAULT)] && $::env(PEA_FAULT) ne ""} {
    puts "note     fault applied: $::env(PEA_FAULT)"
    source $::env(PEA_FAULT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$::env(PEA_LAYOUT)} {
    # macro placement
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    set core [$block getCoreArea]
    set grid [expr {round(0.005 * $dbu)}]
    set illegal {}
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
            || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
            || $x % $grid || $y % $grid} {
            lappend illegal [$inst getName]
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend illegal "[$first getName] over [$second getName]"
            }
        }
    }
    judge [expr {![llength $illegal]}] macros legal "[llength $macros] macros [lrange $illegal 0 4]"
    judge [expr {![catch {check_placement} message]}] placement legal $message

    # supply connections
    set loose {}
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$pin getMTerm] getSigType]} {
                lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    judge [expr {![llength $loose]}] grid pins "[llength $loose] supply pins off their nets [lrange $loose 0 4]"
    foreach supply {VDD VSS} {
        judge [expr {![catch {check_power_grid -net $supply} message]}] grid $supply $message
    }

    # unrouted nets
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    judge [expr {![llength $unrouted]}] routing opens "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"

    # router DRC, by rule and layer
    set report $::env(PEA_DRC_REPORT)
    drt::check_drc -output_file $report
    # A marker whose layer can't be read still counts, under "unknown".
    set markers {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> rule]} {
            if {[info exists current]} {
                dict incr markers rules/$current/unknown
            }
            set current [string map {" " _} $rule]
        } elseif {[info exists current] && [regexp {(?:^\s*layer\s*:|on Layer)\s*(\S+)} $line -> layer]} {
            dict incr markers rules/$current/$layer
            unset current
        }
    }
    if {[info exists current]} {
        dict incr markers rules/$current/unknown
        unset current
    }
    close $handle
    if {![dict size $markers]} {
        judge 1 routing rules "no router DRC marker"
    }
    dict for {item count} $markers {
        judge 0 routing $item "$count markers" 1
    }
}

# constraints, endpoints and slack of the mode
set empty {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set patterns {}
        set options {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        # Lookups with -quiet may find nothing, and the timer makes such
        # lookups itself.
        if {"-of_objects" ni $options && "-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [::original_COMMAND -quiet {*}$options $pattern]]} {
                    lappend ::empty "COMMAND $pattern"
                }
            }
        }
        ::original_COMMAND {*}$args
    }]
}

# parasitics from sign-off's extraction, not the router's (PEA_SPEF)
source $::env(PEA_FLOW)/corner_parasitics.tcl
set stem [file rootname $::env(PEA_DRC_REPORT)]
signoff_extraction $stem.signoff.spef
read_corner_spef $stem.signoff.spef $stem {slow fast}

# A net whose extracted wires miss some of its pins is open although it has
# wires, and its driver is left partly annotated.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "FAIL     $name:routing:partial: the timer's annotation report has no count of partly annotated drivers"
    incr failures
} else {
    set tail [string range $text [string first "partially unannotated" $text] end]
    set drivers [lrange [lmap line [lrange [split $tail "\n"] 1 end] {
        if {[string trim $line] eq ""} continue
        string trim $line
    }] 0 4]
    judge [expr {$partial == 0}] routing partial "$partial nets extracted in pieces (open) $drivers"
}
set mode $::env(PEA_MODE)
set ::clock_tree_built 1
set empty {}
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]
judge [expr {![llength $empty]}] sdc $mode "[llength $empty] patterns match nothing [lrange $empty 0 4]"

# Unused inputs (spare bits of the operation word) drive nothing, so they
# are not endpoints.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set endpoints {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
    set port [[ord::get_db_block] findBTerm $endpoint]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"
        && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} continue
    lappend endpoints $endpoint
}
judge [expr {![llength $endpoints]}] constrained $mode \
    "[llength $endpoints] unconstrained endpoints [lrange $endpoints 0 4]"

foreach {corner label} $corners {
    foreach {side check} {max setup min hold} {
        set slack [sta::worst_slack -$side -scene $corner]
        judge [expr {$slack >= 0}] slack $check/$mode/$label [format "worst %.3f ns" $slack] 1
        with_output_to_variable paths {
            report_checks -scene $corner -path_delay $side -group_path_count 10 -format end -digits 3
            report_checks -scene $corner -path_delay $side -fields {slew cap fanout} -digits 3
        }
        set handle [open $::env(PEA_DRC_REPORT).$mode.$corner.$check w]
        puts $handle $paths
        close $handle
    }
}

puts "$failures failed, $excused listed as pending"
exit [expr {$failures > 0}]
