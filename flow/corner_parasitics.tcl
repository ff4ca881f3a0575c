# Parasitics for each corner from one extraction. Sign-off reads IHP's wire
# capacitance 12% heavier at the slow corner and 12% lighter at the fast one
# (max and min RC), so the flow scales the extracted file the same way
# before it times the corners, and its slack agrees with sign-off's.
set corner_rc_scale {slow 1.12 fast 0.88 typ 1.0}

# A copy of a SPEF file with its capacitance unit scaled
proc scale_spef {source target scale} {
    set handle [open $source]
    set text [read $handle]
    close $handle
    if {![regsub {\*C_UNIT\s+([\d.eE+-]+)\s+(\S+)} $text "*C_UNIT [format %g $scale] \\2" text]} {
        error "$source has no C_UNIT line"
    }
    set handle [open $target w]
    puts -nonewline $handle $text
    close $handle
}

# Reads the file into each corner of the session at that corner's scale,
# through copies named STEM.CORNER.spef
proc read_corner_spef {spef stem corners} {
    foreach corner $corners {
        set scale [dict get $::corner_rc_scale [string range $corner 0 3]]
        scale_spef $spef $stem.$corner.spef $scale
        read_spef -corner $corner $stem.$corner.spef
    }
}
