# Spare cells on a level's routed database (release 2.1)
# PEA_SPARE_PLAN_ONLY=1 stops after placement, with the plan's figures.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_start.odb 5_3_start.sdc
source $::env(PEA_FLOW)/via_resistance.tcl
source $::env(PEA_FLOW)/corner_parasitics.tcl
source $::env(PEA_FLOW)/spare_lib.tcl
set ::clock_tree_built 1
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set settings [spare_settings $::env(PEA_SPARE_CONFIG)]
set plan_only [expr {[info exists ::env(PEA_SPARE_PLAN_ONLY)] && $::env(PEA_SPARE_PLAN_ONLY) eq "1"}]
set report_file $::env(REPORTS_DIR)/5_4_spares_plan.txt
set report [open $report_file w]
proc note {text} {
    puts $text
    puts $::report $text
}
proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        utl::error FLW 980 "the start database already holds spare [$inst getName]"
    }
}

proc extract_corners {stem} {
    set spef $::env(RESULTS_DIR)/$stem.spef
    signoff_extraction $spef
    read_corner_spef $spef [file rootname $spef] $::env(CORNERS)
    foreach corner $::env(CORNERS) {
        puts "$stem $corner"
        report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 3
        report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 3
    }
}

proc net_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach pin [$net getITerms] {
            lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName] [[$pin getInst] getLocation] [[$pin getInst] getOrient]"
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# release cells: locked for the whole stage
set start_placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend start_placed [$inst getName]
    }
}
set before [net_shapes $block]

# fill out, placed again at the end
set fills 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
        incr fills
    }
}
utl::info FLW 981 "$fills fill cells taken out"
# The global router records every change from here for its incremental pass.
global_route -start_incremental

# site map
# One string a row level over the core's site grid: "." a free site, "d"
# a decap's, "#" taken or not for spares (a cell, a macro, a hard blockage,
# a region, no row), "s" a spare's. A second string marks with "m" the
# sites that a signal wire on Metal1 or a Via1 crosses.
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    break
}
set x0 [$core xMin]
set y0 [$core yMin]
set columns [expr {([$core xMax] - $x0) / $site_width}]
set levels [expr {([$core yMax] - $y0) / $row_height}]
set blocked [string repeat "#" $columns]
set map [lrepeat $levels $blocked]
set orients [lrepeat $levels ""]
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    if {($rx - $x0) % $site_width || ($ry - $y0) % $row_height} {
        utl::error FLW 982 "row [$row getName] is off the core's site grid"
    }
    set level [expr {($ry - $y0) / $row_height}]
    set first [expr {($rx - $x0) / $site_width}]
    set last [expr {$first + [$row getSiteCount] - 1}]
    lset map $level [string replace [lindex $map $level] $first $last [string repeat "." [$row getSiteCount]]]
    lset orients $level [$row getOrient]
}

proc box_span {xmin ymin xmax ymax} {
    global x0 y0 site_width row_height columns levels
    set first_level [expr {max(0, ($ymin - $y0) / $row_height)}]
    set last_level [expr {min($levels - 1, ($ymax - 1 - $y0) / $row_height)}]
    set first [expr {max(0, ($xmin - $x0) / $site_width)}]
    set last [expr {min($columns - 1, ($xmax - 1 - $x0) / $site_width)}]
    list $first_level $last_level $first $last
}

proc mark {xmin ymin xmax ymax char} {
    global map
    lassign [box_span $xmin $ymin $xmax $ymax] l0 l1 s0 s1
    if {$s1 < $s0} return
    for {set level $l0} {$level <= $l1} {incr level} {
        lset map $level [string replace [lindex $map $level] $s0 $s1 [string repeat $char [expr {$s1 - $s0 + 1}]]]
    }
}

# decap at each site: dict "level site" -> instance
set decap_at {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] d
        lassign [box_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]] l0 l1 s0 s1
        for {set site $s0} {$site <= $s1} {incr site} {
            dict set decap_at "$l0 $site" $inst
        }
    } else {
        mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] #
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] #
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] #
    }
}

# Metal1 and Via1 of signal wires
set metal [lrepeat $levels [string repeat "." $columns]]
set metal_nets {}
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
        } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
            continue
        }
        lassign [box_span [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] l0 l1 s0 s1
        if {$s1 < $s0} continue
        for {set level $l0} {$level <= $l1} {incr level} {
            lset metal $level [string replace [lindex $metal $level] $s0 $s1 [string repeat m [expr {$s1 - $s0 + 1}]]]
            for {set site $s0} {$site <= $s1} {incr site} {
                dict lappend metal_nets "$level $site" [$net getName]
            }
        }
    }
}

# group placement
# Each cell of a group, widest first, takes the span of free or decap sites
# in reach of the group's grid point with the lowest cost: the distance
# from the point, plus one site width for each decap site it takes, plus
# twenty for each site under a signal wire on Metal1, which the router would
# have to move.
set group_reach [expr {round([dict get $settings PEA_SPARE_GROUP_REACH] * $dbu)}]
set flop_reach [expr {round([dict get $settings PEA_SPARE_FLOP_SPOT_REACH] * $dbu)}]
proc place_cell {master gx gy reach} {
    global map metal x0 y0 site_width row_height levels columns
    set width [expr {[$master getWidth] / $site_width}]
    set gl [expr {($gy - $y0) / $row_height}]
    set gs [expr {($gx - $x0) / $site_width}]
    set reach_levels [expr {$reach / $row_height}]
    set reach_sites [expr {$reach / $site_width}]
    set best {}
    set best_cost 0
    for {set level [expr {max(0, $gl - $reach_levels)}]} {$level <= min($levels - 1, $gl + $reach_levels)} {incr level} {
        if {[lindex $::orients $level] eq ""} continue
        set first [expr {max(0, $gs - $reach_sites)}]
        set last [expr {min($columns - 1, $gs + $reach_sites)}]
        set text [string range [lindex $map $level] $first $last]
        set wires [string range [lindex $metal $level] $first $last]
        set cy [expr {$y0 + $level * $row_height + $row_height / 2}]
        foreach run [regexp -all -indices -inline {[.d]+} $text] {
            lassign $run r0 r1
            for {set start $r0} {$start + $width - 1 <= $r1} {incr start} {
                set cx [expr {$x0 + ($first + $start) * $site_width + $width * $site_width / 2}]
                set cost [expr {abs($cx - $gx) + abs($cy - $gy)}]
                if {$best ne "" && $cost >= $best_cost} continue
                set span [string range $text $start [expr {$start + $width - 1}]]
                set under [string range $wires $start [expr {$start + $width - 1}]]
                set cost [expr {$cost + $site_width * ([regexp -all d $span] + 20 * [regexp -all m $under])}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $level [expr {$first + $start}] $width]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

# takes the sites of a chosen span: decaps under it out, its wires noted
proc take_span {level site width} {
    global map decap_at decaps_out metal_nets disturbed block
    set last [expr {$site + $width - 1}]
    for {set column $site} {$column <= $last} {incr column} {
        if {[string index [lindex $map $level] $column] eq "d"} {
            set decap [dict get $decap_at "$level $column"]
            set box [$decap getBBox]
            dict incr decaps_out [[$decap getMaster] getName]
            mark [$box xMin] [$box yMin] [$box xMax] [$box yMax] .
            foreach key [dict keys $decap_at "$level *"] {
                if {[dict get $decap_at $key] eq $decap} {
                    dict unset decap_at $key
                }
            }
            $decap setDoNotTouch 0
            odb::dbInst_destroy $decap
        }
        if {[dict exists $metal_nets "$level $column"]} {
            foreach name [dict get $metal_nets "$level $column"] {
                dict set disturbed $name 1
            }
        }
    }
    lset map $level [string replace [lindex $map $level] $site $last [string repeat s $width]]
}

# The flop needs 35 free or decap sites in one row, which the tile has in
# few places, so it is sought within a wider reach of its grid point, and
# it needs a clock leaf with room within the leaf limit. A point that
# should hold a flop and has no room for one, or no such leaf, hands the
# flop to the nearest point that has both and no flop yet.
set clock [dict get $settings PEA_SPARE_CLOCK]
set gate [dict get $settings PEA_SPARE_CLOCK_GATE]
set leaves [spare_leaves $block $clock $gate]
set room {}
dict for {name entry} $leaves {
    set loads [lindex $entry 1]
    if {$loads < 8} {
        dict set room $name $loads
    }
}
note "clock leaves of $clock ($gate): [dict size $leaves], [dict size $room] with room"
# nearest leaf with room that no other spare flop has taken
set reserved {}
proc nearest_leaf {x y} {
    global room block reserved
    set best ""
    set best_gap -1
    dict for {name loads} $room {
        if {$loads >= 8 || $name in [dict values $reserved]} continue
        set gap [spare_net_distance [$block findNet $name] $x $y]
        if {$best_gap < 0 || $gap < $best_gap} {
            set best $name
            set best_gap $gap
        }
    }
    return [list $best $best_gap]
}
set leaf_limit [expr {round([dict get $settings PEA_SPARE_LEAF_LIMIT] * $dbu)}]
set grid [spare_grid [dict get $settings PEA_SPARE_BANDS] $dbu]
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set flop_spot {}
foreach point $grid {
    lassign $point group gx gy flop band
    dict set flop_spot $group [expr {[place_cell $flop_master $gx $gy $flop_reach] ne ""}]
}
# A flop takes a leaf of its own: a point qualifies when it has a flop spot
# and a leaf with room that no other flop has taken within the limit.
proc qualifies {group gx gy} {
    global flop_spot leaf_limit
    if {![dict get $flop_spot $group]} {
        return ""
    }
    lassign [nearest_leaf $gx $gy] leaf gap
    if {$leaf eq "" || $gap > $leaf_limit} {
        return ""
    }
    return $leaf
}
set flops {}
foreach point $grid {
    lassign $point group gx gy flop band
    if {!$flop} continue
    set leaf [qualifies $group $gx $gy]
    if {$leaf ne "" && ![dict exists $flops $group]} {
        dict set flops $group 1
        dict set reserved $group $leaf
        continue
    }
    set best ""
    foreach other $grid {
        lassign $other other_group ox oy other_flop other_band
        if {$other_flop || [dict exists $flops $other_group]} continue
        set gap [expr {abs($ox - $gx) + abs($oy - $gy)}]
        if {$best ne "" && $gap >= $best_gap} continue
        set leaf [qualifies $other_group $ox $oy]
        if {$leaf eq ""} continue
        set best $other_group
        set best_gap $gap
        set best_leaf $leaf
    }
    if {$best eq ""} {
        note "group $group: no flop spot with a free leaf in reach, and no other point to take the flop"
    } else {
        note "group $group: no flop spot with a free leaf in reach, group $best takes the flop"
        dict set flops $best 1
        dict set reserved $best $best_leaf
    }
}

set spares {}
set decaps_out {}
set disturbed {}
foreach point $grid {
    lassign $point group gx gy - band
    set flop [dict exists $flops $group]
    set anchor_x $gx
    set anchor_y $gy
    foreach entry [spare_group_cells $flop] {
        lassign $entry kind master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 983 "no master $master_name"
        }
        set reach [expr {$kind eq "dff" ? $flop_reach : $group_reach}]
        set place [place_cell $master $anchor_x $anchor_y $reach]
        if {$place eq ""} {
            utl::error FLW 984 "group $group at ([um $anchor_x], [um $anchor_y]): no room for $master_name within [um $reach] um"
        }
        lassign $place level site width
        take_span $level $site $width
        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        $inst setOrient [lindex $orients $level]
        $inst setLocation [expr {$x0 + $site * $site_width}] [expr {$y0 + $level * $row_height}]
        $inst setPlacementStatus LOCKED
        dict lappend spares $group $inst
        # the other cells gather between the flop and the grid point
        if {$kind eq "dff"} {
            lassign [spare_centre $inst] flop_x flop_y
            set anchor_x [expr {($gx + $flop_x) / 2}]
            set anchor_y [expr {($gy + $flop_y) / 2}]
        }
    }
}
set count [dict size $spares]
note "spare groups: $count of [llength $grid] grid points"
set decap_cells 0
dict for {master number} $decaps_out {
    note "decaps taken out: $number $master"
    incr decap_cells $number
}
note "decaps taken out: $decap_cells cells"
note "nets with Metal1 or Via1 over the spares' sites: [dict size $disturbed]"

# ties
# Every input of a spare, the flop's clock aside, is tied to its group's
# tielo: the gates hold still, and the flop is held in reset with its data,
# scan data and scan enable low. The tiehi stands unconnected, for a later
# change that needs a high input. Outputs are left open.
set tied 0
dict for {group cells} $spares {
    set low [odb::dbNet_create $block spare_${group}_lo]
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {$name eq "sg13g2_tielo"} {
            [$inst findITerm L_LO] connect $low
            continue
        }
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "CLK"} continue
            $pin connect $low
            incr tied
        }
    }
}
note "spare inputs tied low: $tied"

# clocks of the spare flops
# Each flop takes the nearest leaf with room under the fanout limit of 8
# that the settings allow, one spare a leaf while others are in reach.
set changed_leaves {}
dict for {group cells} $spares {
    foreach inst $cells {
        if {[$inst findITerm CLK] eq "NULL"} continue
        lassign [spare_centre $inst] fx fy
        set leaf [dict get $reserved $group]
        set net [$block findNet $leaf]
        set gap [spare_net_distance $net $fx $fy]
        [$inst findITerm CLK] connect $net
        dict set room $leaf [expr {[dict get $room $leaf] + 1}]
        dict set changed_leaves $leaf 1
        note "[$inst getName] at ([um $fx], [um $fy]): leaf $leaf, [um $gap] um to its nearest pin, [dict get $room $leaf] loads"
    }
}

global_connect
foreach group [dict keys $spares] {
    set cells [dict get $spares $group]
    set xs {}
    set ys {}
    foreach inst $cells {
        lassign [spare_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    note "group $group: [llength $cells] cells, centre ([um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]],\
        [um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]])"
}
check_placement -verbose
close $report
if {$plan_only} {
    utl::info FLW 986 "plan only: stopped after placement"
    exit 0
}

# route what changed
# The leaves that took a spare flop lose their wires and are routed again
# with the new nets; the router moves other wires only where a spare's
# pins need the room.
set after [net_shapes $block]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
utl::info FLW 987 "$touched nets with changed pins"
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_spares_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments
repair_antennas
detailed_route {*}$arguments
check_antennas
set diodes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* $name]
        && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
        $inst rename spare_antenna_$diodes
        utl::info FLW 988 "antenna cell $name renamed spare_antenna_$diodes"
        incr diodes
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

foreach name $start_placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
extract_corners 5_4_spares
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
