# Spare report of a level with spares
source $::env(PEA_FLOW)/spare_lib.tcl

set failures 0
proc check {passed text} {
    if {$passed} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

read_db $::env(PEA_ODB)
foreach lib $::env(PEA_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(PEA_FAULT)] && $::env(PEA_FAULT) ne ""} {
    puts "fault: $::env(PEA_FAULT)"
    source $::env(PEA_FAULT)
}
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]
source $::env(PEA_FLOW)/corner_parasitics.tcl
set spef $::env(PEA_OUT_DIR)/$::env(PEA_LEVEL)_$::env(PEA_CORNER).spef
scale_spef $::env(PEA_SPEF) $spef [dict get $corner_rc_scale $::env(PEA_CORNER)]
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set settings [spare_settings $::env(PEA_SPARE_CONFIG)]
set level $::env(PEA_LEVEL)
set corner $::env(PEA_CORNER)
proc um {value} {
    format %.1f [expr {$value / double($::dbu)}]
}
proc pin_slew {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return -1
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise eq "" || $fall eq ""} {
        return -1
    }
    expr {max($rise, $fall) * 1000.0}
}

# counts by cell
set groups [spare_instances $block]
set masters {}
set diodes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {[string match spare_antenna_* $name]} {
        incr diodes
        continue
    }
    dict incr masters [[$inst getMaster] getName]
}
puts "$level: spare cells by cell"
set total 0
foreach master [lsort [dict keys $masters]] {
    puts [format "  %-20s %4d" $master [dict get $masters $master]]
    incr total [dict get $masters $master]
}
puts [format "  %-20s %4d" total $total]
puts "  antenna diodes of the spare stage: $diodes"
check [expr {$total > 0}] "$level: $total spare cells in [dict size $groups] groups"

# groups on the grid
set grid [spare_grid [dict get $settings PEA_SPARE_BANDS] $dbu]
set reach [expr {round(([dict get $settings PEA_SPARE_FLOP_SPOT_REACH] + [dict get $settings PEA_SPARE_GROUP_REACH]) * $dbu)}]
set kinds [lmap entry [spare_group_cells 0] {lindex $entry 0}]
set centres {}
set flops {}
set missing {}
set outside {}
puts "$level: groups (grid point, centre, cells, flop)"
foreach point $grid {
    lassign $point group gx gy
    if {![dict exists $groups $group]} {
        lappend missing $group
        puts "  $group  ([um $gx], [um $gy])  no group"
        continue
    }
    set cells [dict get $groups $group]
    set present [lmap inst $cells {regsub "^spare_${group}_" [$inst getName] ""}]
    set lacking {}
    foreach kind $kinds {
        if {$kind ni $present} {
            lappend lacking $kind
        }
    }
    if {[llength $lacking]} {
        lappend missing "$group (no [join $lacking {, }])"
    }
    set xs {}
    set ys {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    dict set centres $group [list $cx $cy]
    set flop [expr {"dff" in $present}]
    if {$flop} {
        dict set flops $group [spare_centre [$block findInst spare_${group}_dff]]
    }
    set offset [expr {max(abs($cx - $gx), abs($cy - $gy))}]
    if {$offset > $reach} {
        lappend outside "$group ([um $offset] um)"
    }
    puts "  $group  ([um $gx], [um $gy])  ([um $cx], [um $cy])  [llength $cells]  [expr {$flop ? "yes" : "no"}]"
}
foreach group [dict keys $groups] {
    if {$group ni [lmap point $grid {lindex $point 0}]} {
        lappend outside "$group (not a grid point)"
    }
}
check [expr {![llength $missing]}] "$level: every grid point has its group with all its cells ([llength $grid] points, [dict size $flops] with a flop)[expr {[llength $missing] ? ": missing [join $missing {; }]" : ""}]"
check [expr {![llength $outside]}] "$level: every group within [um $reach] um of its grid point[expr {[llength $outside] ? ": outside [join $outside {; }]" : ""}]"

# ties
set untied {}
puts "$level: tie nets"
dict for {group cells} $groups {
    set low [$block findNet spare_${group}_lo]
    set driver [expr {$low eq "NULL" ? "NULL" : [$low getFirstOutput]}]
    if {$driver eq "NULL" || [[$driver getInst] getName] ne "spare_${group}_tielo"} {
        lappend untied "spare_${group}_lo has no tielo driver"
    }
    set loads 0
    foreach inst $cells {
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "CLK"} continue
            set net [$pin getNet]
            if {$net eq "NULL" || $low eq "NULL" || [$net getName] ne [$low getName]} {
                lappend untied "[$inst getName]/[[$pin getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            } else {
                incr loads
            }
        }
    }
    puts "  spare_${group}_lo: $loads inputs"
}
check [expr {![llength $untied]}] "$level: every spare input tied to its group's tielo[expr {[llength $untied] ? ": [join [lrange $untied 0 9] {; }]" : ""}]"

# spare flops and their leaves
set clock [dict get $settings PEA_SPARE_CLOCK]
set gate [dict get $settings PEA_SPARE_CLOCK_GATE]
set unclocked {}
puts "$level: spare flops (clock leaf, gates, fanout, CLK slew and worst leaf slew at the $corner corner)"
dict for {group place} $flops {
    set inst [$block findInst spare_${group}_dff]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        lappend unclocked "[$inst getName] (no net)"
        puts "  [$inst getName]  no clock"
        continue
    }
    lassign [spare_clock_path $net] source gates
    set allowed [expr {$source eq $clock && ($gate eq "none" ? ![llength $gates] : $gate in $gates)}]
    set fanout [spare_input_loads $net]
    if {!$allowed || $fanout > 8} {
        lappend unclocked "[$inst getName] on [$net getName] (source '$source', gates [llength $gates], fanout $fanout)"
    }
    set worst 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set worst [expr {max($worst, [pin_slew [[$pin getInst] getName]/[[$pin getMTerm] getName]])}]
    }
    puts [format "  %-16s %-40s %d gates  fanout %d  %5.1f ps  %5.1f ps" [$inst getName] [$net getName] \
        [llength $gates] $fanout [pin_slew [$inst getName]/CLK] $worst]
}
check [expr {![llength $unclocked]}] "$level: every spare flop on a $clock leaf ([expr {$gate eq "none" ? "ungated" : "under $gate"}]) within the fanout limit of 8[expr {[llength $unclocked] ? ": [join $unclocked {; }]" : ""}]"

# distances
# Every site of every row outside hard blockages is sampled every ten
# sites, and its distance to the nearest group and spare flop is taken
# between centres.
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard [$blockage getBBox]
    }
}
set worst_group 0
set worst_flop 0
set worst_group_at ""
set worst_flop_at ""
set group_points [dict values $centres]
set flop_points [dict values $flops]
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set site [$row getSite]
    set step [expr {10 * [$site getWidth]}]
    set y [expr {$ry + [$site getHeight] / 2}]
    for {set x [expr {$rx + $step / 2}]} {$x < $rx + [$row getSiteCount] * [$site getWidth]} {incr x $step} {
        set covered 0
        foreach box $hard {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        foreach kind {group flop} {
            set points [set ${kind}_points]
            if {![llength $points]} continue
            set nearest -1
            foreach point $points {
                set gap [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                if {$nearest < 0 || $gap < $nearest} {
                    set nearest $gap
                }
            }
            if {$nearest > [set worst_$kind]} {
                set worst_$kind $nearest
                set worst_${kind}_at "([um $x], [um $y])"
            }
        }
    }
}
set site_reach [dict get $settings PEA_SPARE_SITE_REACH]
set flop_reach [dict get $settings PEA_SPARE_FLOP_REACH]
check [expr {[llength $group_points] && $worst_group <= $site_reach * $dbu}] \
    "$level: largest distance from a site to a group [um $worst_group] um at $worst_group_at (at most $site_reach)"
check [expr {[llength $flop_points] && $worst_flop <= $flop_reach * $dbu}] \
    "$level: largest distance from a site to a spare flop [um $worst_flop] um at $worst_flop_at (at most $flop_reach)"

# decap taken out
set start {}
set handle [open $::env(PEA_START_DEF)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*-\s+\S+\s+(sg13g2_decap_\d+)\s} $line -> master]} {
        dict incr start $master
    }
}
close $handle
set now {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $master]} {
        dict incr now $master
    }
}
# typical-corner capacitance of each decap cell (the integration notes, Supply)
set decap_ff {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
set cells 0
set area 0.0
set farads 0.0
foreach master [lsort [dict keys $start]] {
    set out [expr {[dict get $start $master] - ([dict exists $now $master] ? [dict get $now $master] : 0)}]
    set size [[[ord::get_db] findMaster $master] getWidth]
    set height [[[ord::get_db] findMaster $master] getHeight]
    set area [expr {$area + $out * $size * $height / double($dbu * $dbu)}]
    set farads [expr {$farads + $out * [dict get $decap_ff $master] / 1000.0}]
    incr cells $out
    puts "$level: decaps taken out: $out $master"
}
check [expr {[dict size $start] > 0}] [format "%s: decap taken out: %d cells, %.0f um2, %.1f pF" $level $cells $area $farads]

# clock pins
set worst 0
set worst_pin ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set slew [pin_slew [$inst getName]/CLK]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [$inst getName]/CLK
    }
}
puts [format "%s: worst clock-pin slew at the %s corner: %.1f ps (%s)" $level $corner $worst $worst_pin]

puts "$failures failed"
if {$failures} {
    exit 1
}
