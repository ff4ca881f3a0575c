# SRAM rows of the compact top (PEA_MEMORY_ROWS, PEA_MEMORY_ORIENTS)

set ::memory_row_pitch 3.78
set ::memory_site 0.48

# rows from the south, each a list of its west half and its east half
proc memory_rows {} {
    set rows {}
    foreach text [split $::env(PEA_MEMORY_ROWS) ";"] {
        set halves [split $text "|"]
        if {[llength $halves] != 2} {
            utl::error FLW 960 "memory row '[string trim $text]' needs one '|' between its halves"
        }
        lappend rows [lmap half $halves {string trim $half}]
    }
    if {[llength $rows] != [llength $::env(PEA_MEMORY_ORIENTS)]} {
        utl::error FLW 961 "[llength $rows] memory rows but [llength $::env(PEA_MEMORY_ORIENTS)] orientations"
    }
    return $rows
}

proc memory_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc memory_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# size of a slice memory by its instance stem, in um
proc memory_size {stem} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $stem.u_macro]
    if {$inst eq "NULL"} {
        utl::error FLW 962 "no memory $stem.u_macro"
    }
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Places of every memory for a core whose south-west corner is at x0 y0
# and which is width wide: a dict of instance name to x, y and orientation,
# with the keys passage (west and east edges), feeder (first feeder row)
# and channels (lists of first row and row count).
proc memory_row_places {x0 y0 width} {
    set gap $::env(PEA_MEMORY_GAP)
    set halo $::env(PEA_MACRO_HALO)
    set pitch $::memory_row_pitch
    set site $::memory_site
    set rows [memory_rows]
    set orients $::env(PEA_MEMORY_ORIENTS)

    # passage edges from the longest halves
    set west_edge $x0
    set east_edge [expr {$x0 + $width}]
    foreach row $rows {
        if {"end" in [concat {*}$row]} continue
        set x $x0
        foreach stem [lindex $row 0] {
            lassign [memory_size $stem] w h
            set right [expr {$x + $w}]
            set x [memory_up [expr {$right + $gap}] $site]
        }
        if {[llength [lindex $row 0]]} {
            set west_edge [expr {max($west_edge, $right)}]
        }
        set x [expr {$x0 + $width}]
        foreach stem [lreverse [lindex $row 1]] {
            lassign [memory_size $stem] w h
            set x [memory_down [expr {$x - $w}] $site]
            set left $x
            set x [expr {$x - $gap}]
        }
        if {[llength [lindex $row 1]]} {
            set east_edge [expr {min($east_edge, $left)}]
        }
    }

    # rows from the south, channels where pins face each other
    set places [dict create passage [list $west_edge $east_edge]]
    set channels {}
    set y $y0
    foreach row $rows orient $orients next [lrange $orients 1 end] {
        # A half that starts with "end" stands at its end of the row.
        set height 0
        lassign $row west east
        if {[lindex $west 0] eq "end"} {
            set x $x0
            foreach stem [lrange $west 1 end] {
                lassign [memory_size $stem] w h
                dict set places $stem.u_macro [list $x $y $orient]
                set x [memory_up [expr {$x + $w + $gap}] $site]
                set height [expr {max($height, $h)}]
            }
        } else {
            set x $west_edge
            foreach stem [lreverse $west] {
                lassign [memory_size $stem] w h
                set x [memory_down [expr {$x - $w}] $site]
                dict set places $stem.u_macro [list $x $y $orient]
                set x [expr {$x - $gap}]
                set height [expr {max($height, $h)}]
            }
        }
        if {[lindex $east 0] eq "end"} {
            set x [expr {$x0 + $width}]
            foreach stem [lreverse [lrange $east 1 end]] {
                lassign [memory_size $stem] w h
                set x [memory_down [expr {$x - $w}] $site]
                dict set places $stem.u_macro [list $x $y $orient]
                set x [expr {$x - $gap}]
                set height [expr {max($height, $h)}]
            }
        } else {
            set x $east_edge
            foreach stem $east {
                lassign [memory_size $stem] w h
                dict set places $stem.u_macro [list $x $y $orient]
                set x [memory_up [expr {$x + $w + $gap}] $site]
                set height [expr {max($height, $h)}]
            }
        }
        set top [expr {$y + $height}]
        set first [expr {$y0 + [memory_up [expr {$top + $halo - $y0}] $pitch]}]
        if {$next eq ""} {
            dict set places feeder $first
        } elseif {$orient eq "MX" || $next eq "R0"} {
            set count $::env(PEA_MEMORY_CHANNEL_ROWS)
            lappend channels [list $first $count]
            set y [expr {$first + $count * $pitch + $halo}]
        } else {
            set y [expr {$top + 2 * $halo}]
        }
    }
    dict set places channels $channels
    return $places
}
