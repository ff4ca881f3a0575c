# Decap cells in the free sites, before detailed routing
# The kit's decap cells pass rule M1.b only when the router sees them, so
# they go in here and plain fill goes in after routing. Bins with more
# switching power are served first, and every bin keeps a share of its sites
# free for later ECOs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_size [expr {round($::env(PEA_DECAP_BIN_UM) * $dbu)}]
set reserve_share $::env(PEA_DECAP_RESERVE)
set decap_masters {}
foreach name $::env(PEA_DECAP_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 970 "decap cell $name not found"
    }
    lappend decap_masters $master
}
set decap_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $decap_masters]

set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

# rows by lower edge
# Rows cut at macros share a lower edge, so each edge holds a list.
set row_lines {}
foreach row $rows {
    dict lappend row_lines [lindex [$row getOrigin] 1] $row
}
set row_base [tcl::mathfunc::min {*}[dict keys $row_lines]]

proc bin_key {x y size} {
    return "[expr {$x / $size}] [expr {$y / $size}]"
}

# switching power by bin
# Power comes from the timer's propagated activity, so clock buffers,
# registers and wide datapaths weigh most.
set scene [sta::cmd_scene]
set bin_power {}
set blocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set halo [$inst getHalo]
        set grow [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin])}]
        lappend blocked [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        continue
    }
    if {![$master isCore] || ![$inst isPlaced]} continue
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
    set power [lindex [sta::instance_power $sta_inst $scene] 1]
    set key [bin_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $bin_size]
    if {[dict exists $bin_power $key]} {
        set power [expr {$power + [dict get $bin_power $key]}]
    }
    dict set bin_power $key $power
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# occupied spans by row line
set taken {}
foreach box $blocked {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
    set last [expr {($y1 - $row_base + $row_height - 1) / $row_height - 1}]
    for {set line $first} {$line <= $last} {incr line} {
        dict lappend taken [expr {$row_base + $line * $row_height}] [list $x0 $x1]
    }
}

# free runs of sites, and site counts by bin
set gaps {}
set bin_sites {}
set bin_free {}
foreach row $rows {
    lassign [$row getOrigin] row_x y
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    for {set x $row_x} {$x < $row_end} {incr x $site_width} {
        dict incr bin_sites [bin_key $x $y $bin_size]
    }
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    set cursor $row_x
    foreach span [concat $spans [list [list $row_end $row_end]]] {
        lassign $span x0 x1
        # first and last whole sites of the run
        set start [expr {$row_x + (($cursor - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set stop [expr {$row_x + (($x0 - $row_x) / $site_width) * $site_width}]
        if {$stop > $row_end} {
            set stop $row_end
        }
        if {$stop > $start} {
            lappend gaps [list $row $start $stop $y]
            for {set x $start} {$x < $stop} {incr x $site_width} {
                dict incr bin_free [bin_key $x $y $bin_size]
            }
        }
        set cursor [expr {max($cursor, $x1)}]
    }
}

# decap budget by bin
set budget {}
dict for {key sites} $bin_sites {
    set free [expr {[dict exists $bin_free $key] ? [dict get $bin_free $key] : 0}]
    set power [expr {[dict exists $bin_power $key] ? [dict get $bin_power $key] : 0}]
    set spare [expr {$power > 0 ? $free - int(ceil($reserve_share * $sites)) : 0}]
    dict set budget $key [expr {max($spare, 0)}]
}

# gaps in order of their bin's power, then left to right
set ranked {}
foreach gap $gaps {
    lassign $gap row start stop y
    set key [bin_key $start $y $bin_size]
    set power [expr {[dict exists $bin_power $key] ? [dict get $bin_power $key] : 0}]
    lappend ranked [list $power $y $start $gap]
}
set ranked [lsort -real -decreasing -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]]

# keep-outs around named cells
# The ECO puts the tiles' clock spine buffers beside the spine driver, so
# decaps stay clear of it there (PEA_DECAP_KEEPOUT: instance and distance).
set keepouts {}
if {[info exists ::env(PEA_DECAP_KEEPOUT)]} {
    foreach {name distance} $::env(PEA_DECAP_KEEPOUT) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 973 "no instance $name for a decap keep-out"
        }
        set box [$inst getBBox]
        set reach [expr {round($distance * $dbu)}]
        lappend keepouts [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
}
proc kept_out {keepouts x0 y0 x1 y1} {
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
            return 1
        }
    }
    return 0
}

set placed {}
set count 0
foreach entry $ranked {
    lassign [lindex $entry 3] row start stop y
    set x $start
    foreach master $decap_masters {
        set width [$master getWidth]
        set sites [expr {$width / $site_width}]
        while {$x + $width <= $stop} {
            set key [bin_key [expr {$x + $width / 2}] $y $bin_size]
            if {[dict get $budget $key] < $sites} break
            if {[kept_out $keepouts $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
                incr x $site_width
                continue
            }
            set inst [odb::dbInst_create $block $master DECAP_[incr count]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict incr budget $key -$sites
            dict incr placed [$master getName]
            incr x $width
        }
    }
}
global_connect

set total_sites 0
set total_free 0
dict for {key sites} $bin_sites {
    incr total_sites $sites
}
dict for {key free} $bin_free {
    incr total_free $free
}
set decap_sites 0
dict for {name number} $placed {
    incr decap_sites [expr {$number * [[[ord::get_db] findMaster $name] getWidth] / $site_width}]
    utl::info FLW 971 "$number $name placed"
}
utl::info FLW 972 [format "decaps take %d of %d free sites; %d sites (%.1f%% of %d) stay free for ECOs" \
    $decap_sites $total_free [expr {$total_free - $decap_sites}] \
    [expr {100.0 * ($total_free - $decap_sites) / $total_sites}] $total_sites]
check_placement
