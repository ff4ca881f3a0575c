# Metal fill of one routed level, its metal density and its parasitics with the fill

# The extraction ignores the fill objects that density_fill makes (PEA_FILL
# floating keeps them so), so with PEA_FILL grounded, the default, each fill
# shape is redrawn as a wire of a ground net. Grounded fill loads a net more
# than the floating fill of the chip does, so the parasitics are an upper
# bound on the effect of fill.

foreach name {PEA_LEFS PEA_DEF PEA_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 2
    }
}
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set fill_rules [expr {[info exists ::env(PEA_FILL_RULES)] ? $::env(PEA_FILL_RULES) : "$platform/fill.json"}]
set rc_rules "$platform/rcx_patterns.rules"
set deck_folder "$pdk_root/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
set deck_values [list "$deck_folder/sg13g2_tech_default.json" \
    "$pdk_root/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"]
foreach path [concat $::env(PEA_LEFS) $::env(PEA_DEF) $fill_rules $rc_rules $deck_values] {
    if {![file readable $path]} {
        puts "FAIL  missing $path"
        exit 2
    }
}

set fill_mode [expr {[info exists ::env(PEA_FILL)] ? $::env(PEA_FILL) : "grounded"}]
if {$fill_mode ni {none floating grounded}} {
    puts "FAIL  PEA_FILL is $fill_mode, not none, floating or grounded"
    exit 2
}
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set fill_layers [expr {[info exists ::env(PEA_FILL_LAYERS)] ? $::env(PEA_FILL_LAYERS) : $metals}]
set fill_region [expr {[info exists ::env(PEA_FILL_AREA)] ? $::env(PEA_FILL_AREA) : "die"}]

foreach lef $::env(PEA_LEFS) {
    read_lef $lef
}
read_def $::env(PEA_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

# fill
switch $fill_region {
    die { set region [$block getDieArea] }
    core { set region [$block getCoreArea] }
    default {
        puts "FAIL  PEA_FILL_AREA is $fill_region, not die or core"
        exit 2
    }
}
set die [$block getDieArea]
set die_um2 [expr {wide([$die dx]) * [$die dy] / $um2}]

set started [clock milliseconds]
if {$fill_mode ne "none"} {
    density_fill -rules $fill_rules -area [lmap value [list [$region xMin] [$region yMin] [$region xMax] [$region yMax]] {
        expr {double($value) / $dbu}
    }]
}

# Fill is kept only on the layers that this level owns.
foreach metal $metals {
    set fill_count($metal) 0
    set fill_area($metal) 0
}
set fills {}
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer ni $fill_layers} {
        odb::dbFill_destroy $fill
        continue
    }
    set rect [$fill getRect]
    incr fill_count($layer)
    set fill_area($layer) [expr {$fill_area($layer) + wide([$rect dx]) * [$rect dy]}]
    lappend fills [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
set total 0
foreach metal $metals {
    puts [format "fill  %-9s %7d shapes %12.1f um2" $metal $fill_count($metal) [expr {$fill_area($metal) / $um2}]]
    incr total $fill_count($metal)
}
puts [format "info  fill: %d shapes over the %s (%.1f x %.1f um) in %.1f s" $total $fill_region \
    [expr {double([$region dx]) / $dbu}] [expr {double([$region dy]) / $dbu}] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$fill_mode ne "none" && $total == 0} {
    puts "FAIL  density_fill placed no shape"
    exit 2
}

# drawn metal by layer
# Shapes are merged by layer, because wires, pins and rails overlap. A
# hardened level named in PEA_BLOCK_DENSITY counts with its own figures.
# Other macros count by their abstracts, so a solid obstruction (the SRAMs'
# Metal1 and more) counts as metal and overstates the drawn density. Their
# share is shown beside it.
set started [clock milliseconds]
set block_figures {}
if {[info exists ::env(PEA_BLOCK_DENSITY)]} {
    foreach entry $::env(PEA_BLOCK_DENSITY) {
        lassign [split $entry =] master path
        if {![file readable $path]} {
            puts "FAIL  missing $path"
            exit 2
        }
        set stream [open $path]
        foreach line [split [read $stream] \n] {
            if {[llength $line] == 4 && [lindex $line 0] in $metals} {
                dict set block_figures $master [lindex $line 0] [lrange $line 1 2]
            }
        }
        close $stream
        if {![dict exists $block_figures $master]} {
            puts "FAIL  no density figures in $path"
            exit 2
        }
    }
}

foreach metal $metals {
    set pending($metal) {}
    set merged($metal) {}
    set macro($metal) {}
    set block_drawn($metal) 0
    set block_fill($metal) 0
}

proc add_rect {layer x0 y0 x1 y1} {
    global pending merged
    if {![info exists pending($layer)]} {
        return
    }
    lappend pending($layer) [odb::newSetFromRect $x0 $y0 $x1 $y1]
    if {[llength $pending($layer)] >= 50000} {
        set merged($layer) [odb::orSets [concat $merged($layer) $pending($layer)]]
        set pending($layer) {}
    }
}

proc add_via {via x y} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            add_rect [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
}

proc set_area {sets} {
    set area 0
    if {[llength $sets]} {
        foreach rect [odb::getRectangles [odb::orSets $sets]] {
            set area [expr {$area + wide([$rect dx]) * [$rect dy]}]
        }
    }
    return $area
}

# net wires and special wires
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    add_via $via {*}[$shape getViaXY]
                } else {
                    set box [$shape getBox]
                    add_rect [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                add_via $via {*}[$box getViaXY]
            } else {
                add_rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# top-level pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                add_rect [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# cell and macro pins and obstructions, from their abstracts
proc orient_point {orient x y} {
    switch $orient {
        R0 { return [list $x $y] }
        R90 { return [list [expr {-$y}] $x] }
        R180 { return [list [expr {-$x}] [expr {-$y}]] }
        R270 { return [list $y [expr {-$x}]] }
        MY { return [list [expr {-$x}] $y] }
        MX { return [list $x [expr {-$y}]] }
        MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
        MXR90 { return [list $y $x] }
    }
    error "unknown orientation $orient"
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[dict exists $block_figures $master_name]} {
        dict for {layer figures} [dict get $block_figures $master_name] {
            set block_drawn($layer) [expr {$block_drawn($layer) + [lindex $figures 0] * $um2}]
            set block_fill($layer) [expr {$block_fill($layer) + [lindex $figures 1] * $um2}]
        }
        continue
    }
    if {![info exists master_boxes($master_name)]} {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        set master_boxes($master_name) {}
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $metals} {
                lappend master_boxes($master_name) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    set is_macro [$master isBlock]
    foreach box $master_boxes($master_name) {
        lassign $box layer x0 y0 x1 y1
        lassign [orient_point $orient $x0 $y0] a0 b0
        lassign [orient_point $orient $x1 $y1] a1 b1
        set rect [list [expr {min($a0, $a1) + $origin_x}] [expr {min($b0, $b1) + $origin_y}] \
            [expr {max($a0, $a1) + $origin_x}] [expr {max($b0, $b1) + $origin_y}]]
        add_rect $layer {*}$rect
        if {$is_macro} {
            lappend macro($layer) [odb::newSetFromRect {*}$rect]
        }
    }
}


# density against the kit's global rules
# The deck takes its values from the default table, overridden by the
# technology table where both hold a rule.
package require json
set rules {}
foreach path $deck_values {
    set stream [open $path]
    set rules [dict merge $rules [dict get [json::json2dict [read $stream]] drc_rules]]
    close $stream
}
set rule_keys {Metal1 {M1_j M1_k} Metal2 {Mn_j Mn_k} Metal3 {Mn_j Mn_k} Metal4 {Mn_j Mn_k} Metal5 {Mn_j Mn_k}
    TopMetal1 {TM1_c TM1_d} TopMetal2 {TM2_c TM2_d}}

set table {}
foreach metal $metals {
    set drawn [expr {([set_area [concat $merged($metal) $pending($metal)]] + $block_drawn($metal)) / $um2}]
    set abstracts [expr {[set_area $macro($metal)] / $um2}]
    set filled [expr {($fill_area($metal) + $block_fill($metal)) / $um2}]
    lappend table [list $metal [format %.1f $drawn] [format %.1f $filled] [format %.1f $die_um2]]

    lassign [dict get $rule_keys $metal] low_key high_key
    if {![dict exists $rules $low_key] || ![dict exists $rules $high_key]} {
        puts "FAIL  no rule $low_key or $high_key in the density deck's tables"
        exit 2
    }
    set low [expr {100.0 * [dict get $rules $low_key]}]
    set high [expr {100.0 * [dict get $rules $high_key]}]
    set density [expr {100.0 * ($drawn + $filled) / $die_um2}]
    if {$density < $low} {
        set verdict [format "below the minimum by %.1f points" [expr {$low - $density}]]
    } elseif {$density > $high} {
        set verdict [format "above the maximum by %.1f points" [expr {$density - $high}]]
    } else {
        set verdict "within"
    }
    puts [format "density  %-9s drawn %5.1f%% (macro abstracts %4.1f%%)  fill %5.1f%%  total %5.1f%%  kit %2.0f to %2.0f%%  %s" \
        $metal [expr {100.0 * $drawn / $die_um2}] [expr {100.0 * $abstracts / $die_um2}] [expr {100.0 * $filled / $die_um2}] \
        $density $low $high $verdict]
}
puts [format "info  density over the die (%.1f um2) in %.1f s" $die_um2 [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[info exists ::env(PEA_DENSITY_TABLE)] && $::env(PEA_DENSITY_TABLE) ne ""} {
    set stream [open $::env(PEA_DENSITY_TABLE) w]
    puts $stream "# layer drawn_um2 fill_um2 die_um2"
    puts $stream [join $table \n]
    close $stream
}

# fill as grounded metal
if {$fill_mode eq "grounded" && [llength $fills]} {
    set ground [odb::dbNet_create $block metal_fill]
    $ground setSpecial
    $ground setSigType GROUND
    set swire [odb::dbSWire_create $ground ROUTED]
    foreach fill $fills {
        lassign $fill layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 FILLWIRE
    }
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }
    puts "info  fill redrawn as [llength $fills] wires of the ground net metal_fill"
}

# extraction as sign-off runs it
set started [clock milliseconds]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(PEA_SPEF)
puts [format "info  extraction in %.1f s, %s" [expr {([clock milliseconds] - $started) / 1000.0}] $::env(PEA_SPEF)]
