# Memory column trial checks

set failures 0
proc judge {passed check text} {
    if {$passed} {
        puts "pass     $check: $text"
    } else {
        puts "FAIL     $check: $text"
        incr ::failures
    }
}

read_db $::env(PEA_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal2 [$tech findLayer Metal2]
set metal4 [$tech findLayer Metal4]

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc box_of {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

# routed shapes of a net on one layer
proc net_shapes {net layer} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
        } elseif {[$shape getTechLayer] ne $layer} {
            continue
        }
        lappend shapes [box_of $shape]
    }
    return $shapes
}

set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
judge [expr {[llength $macros] == 3}] macros "[llength $macros] memories [lmap inst $macros {$inst getOrient}]"

# memory signal pins reached on Metal2
set pins 0
set open {}
foreach inst $macros {
    set shapes {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        incr pins
        set net [$iterm getNet]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            lappend open "$name (no net)"
            continue
        }
        if {![dict exists $shapes $net]} {
            dict set shapes $net [net_shapes $net $metal2]
        }
        set reached 0
        foreach shape [dict get $shapes $net] {
            if {[overlaps $shape [box_of [$iterm getBBox]]]} {
                set reached 1
                break
            }
        }
        if {!$reached} {
            lappend open "$name ([$net getName])"
        }
    }
}
puts "count    memory signal pins $pins, unconnected [llength $open]"
judge [expr {$pins > 0 && ![llength $open]}] "memory pins" "[llength $open] of $pins without a routed connection [lrange $open 0 4]"

# unrouted signal nets
set nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "count    signal nets $nets, unrouted [llength $unrouted]"
judge [expr {$nets > 0 && ![llength $unrouted]}] "routing" "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"

# memory supply pins under Via4
set bars 0
set loose {}
foreach inst $macros {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "$name (off its net)"
            continue
        }
        set vias {}
        foreach wire [$net getSWires] {
            foreach sbox [$wire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[$via getBottomLayer] eq $metal4} {
                    lappend vias [box_of $sbox]
                }
            }
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $metal4} continue
                incr bars
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                set covered 0
                foreach via $vias {
                    if {[overlaps $via [box_of $rect]]} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    lappend loose "$name bar at [expr {[$rect xMin] / 1000.0}] [expr {[$rect yMin] / 1000.0}]"
                }
            }
        }
    }
}
puts "count    memory supply bars $bars, off the grid [llength $loose]"
judge [expr {$bars > 0 && ![llength $loose]}] "memory supplies" "[llength $loose] of $bars supply shapes off the grid [lrange $loose 0 4]"
foreach supply {VDD VSS} {
    judge [expr {![catch {check_power_grid -net $supply} message]}] "grid $supply" $message
}

# router DRC markers by rule and layer
proc markers {report} {
    set markers {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> rule]} {
            set current [string map {" " _} $rule]
        } elseif {[info exists current] && [regexp {(?:^\s*layer\s*:|on Layer)\s*(\S+)} $line -> layer]} {
            dict incr markers $current/$layer
            unset current
        }
    }
    close $handle
    return $markers
}

# Both the router's last iteration report and a fresh check of the database
# count.
set router [markers $::env(PEA_ROUTER_DRC)]
set total [tcl::mathop::+ 0 {*}[dict values $router]]
puts "count    router DRC markers at the end of routing $total"
judge [expr {!$total}] "router DRC" "$total markers [lrange $router 0 9]"

drt::check_drc -output_file $::env(PEA_DRC_REPORT)
set fresh [markers $::env(PEA_DRC_REPORT)]
set total [tcl::mathop::+ 0 {*}[dict values $fresh]]
puts "count    DRC markers on the database $total"
judge [expr {!$total}] "database DRC" "$total markers [lrange $fresh 0 9]"

puts "[expr {$failures ? "FAIL" : "pass"}]     trial: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
