# Spare groups: settings, grid, cells and clock leaves

# settings from flow/spares/LEVEL.mk, read as make reads them
proc spare_settings {path} {
    set settings {}
    set handle [open $path]
    set text [regsub -all {\\\n[ \t]*} [read $handle] " "]
    close $handle
    foreach line [split $text "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    foreach name {PEA_SPARE_BANDS PEA_SPARE_CLOCK PEA_SPARE_CLOCK_GATE PEA_SPARE_GROUP_REACH
        PEA_SPARE_SITE_REACH PEA_SPARE_FLOP_REACH PEA_SPARE_FLOP_SPOT_REACH PEA_SPARE_LEAF_LIMIT} {
        if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
            error "spare setting $name is missing from $path"
        }
    }
    return $settings
}

# The cells of one group, in the order in which they are placed (widest
# first). Each entry: kind, master. The flop stands in every second group.
proc spare_group_cells {flop} {
    set cells {}
    if {$flop} {
        lappend cells {dff sg13g2_sdfrbpq_1}
    }
    lappend cells {mux2 sg13g2_mux2_1} {xor2 sg13g2_xor2_1} {a21oi sg13g2_a21oi_1} {o21ai sg13g2_o21ai_1} \
        {buf sg13g2_buf_2} {inv_0 sg13g2_inv_2} {inv_1 sg13g2_inv_2} {nand2_0 sg13g2_nand2_1} \
        {nand2_1 sg13g2_nand2_1} {nor2_0 sg13g2_nor2_1} {nor2_1 sg13g2_nor2_1} {tielo sg13g2_tielo} \
        {tiehi sg13g2_tiehi}
    return $cells
}

# Grid points from the bands: each band is "x0 y0 x1 y1 nx ny" in um, cut
# into nx by ny equal boxes with a point at each box's centre. Bands are
# separated by ";". The flop goes to every second point of a band, counted
# in a checkerboard from its south-west point. Returns a list of
# {group x y flop band} with x and y in database units.
proc spare_grid {bands dbu} {
    set points {}
    set band_index 0
    foreach band [split $bands ";"] {
        set band [string trim $band]
        if {$band eq ""} continue
        if {[llength $band] != 6} {
            error "spare band '$band' is not x0 y0 x1 y1 nx ny"
        }
        lassign $band x0 y0 x1 y1 nx ny
        for {set j 0} {$j < $ny} {incr j} {
            for {set i 0} {$i < $nx} {incr i} {
                set x [expr {round(($x0 + ($i + 0.5) * ($x1 - $x0) / $nx) * $dbu)}]
                set y [expr {round(($y0 + ($j + 0.5) * ($y1 - $y0) / $ny) * $dbu)}]
                lappend points [list [format %02d [llength $points]] $x $y [expr {($i + $j) % 2 == 0}] $band_index]
            }
        }
        incr band_index
    }
    return $points
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# group of a spare instance, from its name spare_GG_KIND
proc spare_group_of {name} {
    if {[regexp {^spare_(\d+)_} $name -> group]} {
        return $group
    }
    return ""
}

# spare instances by group: dict group -> list of instances
proc spare_instances {block} {
    set groups {}
    foreach inst [$block getInsts] {
        set group [spare_group_of [$inst getName]]
        if {$group ne ""} {
            dict lappend groups $group $inst
        }
    }
    return $groups
}

# Clock path of a net up to its source: the port's name and the clock gates
# passed on the way (buffers and inverters are passed through).
proc spare_clock_path {net} {
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $gates]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list "" $gates]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list "" $gates]
        }
        if {$net eq "NULL"} {
            return [list "" $gates]
        }
    }
    return [list "" $gates]
}

proc spare_input_loads {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Leaves that a spare flop may hang on: nets that clock registers (a CLK
# pin of a cell without GCLK), whose source is the level's clock, and whose
# clock gates are what the settings ask: "none" for ungated leaves, or a
# gate's name that must be on the path. Returns a dict net name ->
# {gates loads}.
proc spare_leaves {block clock gate} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set registers 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal] || [[$pin getMTerm] getName] ne "CLK"} continue
            set inst [$pin getInst]
            if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
            incr registers
        }
        if {!$registers} continue
        lassign [spare_clock_path $net] source gates
        if {$source ne $clock} continue
        if {$gate eq "none"} {
            if {[llength $gates]} continue
        } elseif {$gate ni $gates} {
            continue
        }
        dict set leaves [$net getName] [list $gates [spare_input_loads $net]]
    }
    return $leaves
}

# distance in database units from a point to the nearest pin of a net
proc spare_net_distance {net x y} {
    set best -1
    foreach pin [$net getITerms] {
        lassign [spare_centre [$pin getInst]] px py
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best < 0 || $gap < $best} {
            set best $gap
        }
    }
    return $best
}
