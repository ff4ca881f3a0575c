# Memory power grids

# upright memories, before pdngen
proc upright_memory_grid {instances} {
    if {![llength $instances]} return
    # The grid takes patterns, and tie cells are named after the macro they
    # serve, so each name is matched whole.
    set patterns [lmap name $instances {string cat ^ [regsub -all {\W} $name {\\&}] $}]
    define_pdn_grid -name upright_memories -macro -voltage_domains CORE -instances $patterns
    add_pdn_stripe -grid upright_memories -layer Metal5 -width 2.60 -pitch 12.60 -offset 6.30
    add_pdn_connect -grid upright_memories -layers {Metal4 Metal5}
    add_pdn_connect -grid upright_memories -layers {Metal5 TopMetal1}
}

# via array from a generate rule
# Enclosures are 0.05 um round a Via4 cut, and 0.1 um of Metal5 and 0.61 um
# of TopMetal1 round a TopVia1 cut.
proc memory_grid_via {rule rows columns} {
    set block [ord::get_db_block]
    set name "memory_${rule}_${rows}x${columns}"
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set shapes {
        via4Array {Metal4 Via4 Metal5 0.19 0.29 0.05 0.05}
        viagen56 {Metal5 TopVia1 TopMetal1 0.42 0.42 0.10 0.61}
    }
    lassign [dict get $shapes $rule] bottom cut top size spacing below above
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer $bottom]
    $params setCutLayer [$tech findLayer $cut]
    $params setTopLayer [$tech findLayer $top]
    foreach axis {X Y} {
        $params set${axis}CutSize [expr {round($size * $dbu)}]
        $params set${axis}CutSpacing [expr {round($spacing * $dbu)}]
        $params set${axis}BottomEnclosure [expr {round($below * $dbu)}]
        $params set${axis}TopEnclosure [expr {round($above * $dbu)}]
    }
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule $rule]
    $via setViaParams $params
    return $via
}

# turned memories, after pdngen
proc turned_memory_straps {instances} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set metal4 [$tech findLayer Metal4]
    set metal5 [$tech findLayer Metal5]
    set top_metal1 [$tech findLayer TopMetal1]

    # bars of each net, in die coordinates
    set bars {}
    foreach name $instances {
        set inst [$block findInst $name]
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {$net eq "NULL"} {
                utl::error FLW 931 "$name/[[$iterm getMTerm] getName] is on no supply net"
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $metal4} continue
                    set rect [odb::Rect]
                    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    $transform apply $rect
                    if {[$rect dx] < [$rect dy]} {
                        utl::error FLW 932 "$name is not turned: its supply pins run upright"
                    }
                    dict lappend bars [$net getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }

    # Metal5 strap and Via4 arrays per bar
    set via_rows 6
    set via_columns 10
    set via4 [memory_grid_via via4Array $via_rows $via_columns]
    set via4_length [expr {round(($via_columns * 0.48 - 0.29 + 0.1) * $dbu)}]
    set step [expr {10 * $dbu}]
    # Via origins are snapped to the manufacturing grid, because the bar
    # centres fall between its points.
    set grid [$tech getManufacturingGrid]
    set straps 0
    set arrays 0
    dict for {net_name boxes} $bars {
        set net [$block findNet $net_name]
        set wire [odb::dbSWire_create $net ROUTED]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            odb::dbSBox_create $wire $metal5 $x1 $y1 $x2 $y2 STRIPE
            incr straps
            set count [expr {max(1, ($x2 - $x1 - $via4_length) / $step + 1)}]
            set pitch [expr {($x2 - $x1 - $via4_length) / max(1, $count - 1)}]
            set y [expr {($y1 + $y2) / 2 / $grid * $grid}]
            for {set i 0} {$i < $count} {incr i} {
                set x [expr {($x1 + $via4_length / 2 + $i * $pitch) / $grid * $grid}]
                odb::dbSBox_create $wire $via4 $x $y STRIPE
                incr arrays
            }
        }
    }

    # TopVia1 arrays at strap crossings
    # One column of three cuts fits a 2.2 um strap over a 2.81 um bar.
    set top_via [memory_grid_via viagen56 3 1]
    set crossings 0
    dict for {net_name boxes} $bars {
        set net [$block findNet $net_name]
        set straps_above {}
        foreach wire [$net getSWires] {
            foreach sbox [$wire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $top_metal1} continue
                lappend straps_above [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
        set wire [odb::dbSWire_create $net ROUTED]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            foreach strap $straps_above {
                lassign $strap sx1 sy1 sx2 sy2
                if {$sx1 < $x1 || $sx2 > $x2 || $sy1 > $y1 || $sy2 < $y2} continue
                odb::dbSBox_create $wire $top_via [expr {($sx1 + $sx2) / 2 / $grid * $grid}] \
                    [expr {($y1 + $y2) / 2 / $grid * $grid}] STRIPE
                incr crossings
            }
        }
    }
    utl::info FLW 933 "turned memories: $straps Metal5 straps, $arrays Via4 arrays, $crossings TopVia1 arrays"
}
