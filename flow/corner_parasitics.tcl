# Corner parasitics from one extraction
set corner_rc_scale {slow 1.12 fast 0.88 typ 1.0}

# scaled SPEF copy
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

# Sign-off takes wire capacitance 12% up at the slow corner and 12% down at
# the fast one, so we scale each corner's copy the same way.
proc read_corner_spef {spef stem corners} {
    foreach corner $corners {
        set scale [dict get $::corner_rc_scale [string range $corner 0 3]]
        scale_spef $spef $stem.$corner.spef $scale
        read_spef -corner $corner $stem.$corner.spef
    }
}

# We extract as sign-off does, with OpenRCX on a DEF and LEF of the layout.
# The router's own extraction read most nets 0.15 to 0.5 fF heavier and the
# tile's worst slow path 31 ps slower.
proc signoff_extraction {spef} {
    # The LEF and DEF get their own folder because the GDS merge reads every
    # LEF beside the results.
    set folder [file rootname $spef]_extraction
    file delete -force $folder
    file mkdir $folder
    set stem $folder/[file tail [file rootname $spef]]
    write_lef $stem.lef
    write_def $stem.def
    if {[info exists ::env(RCX_RULES)]} {
        set rules $::env(RCX_RULES)
    } else {
        set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    }
    set handle [open $stem.tcl w]
    # technology LEF first
    foreach lef [concat $stem.lef [lsort -dictionary [glob -nocomplain ${stem}_*.lef]]] {
        puts $handle [list read_lef $lef]
    }
    puts $handle [list read_def $stem.def]
    puts $handle [list source $::env(PEA_FLOW)/via_resistance.tcl]
    puts $handle "define_process_corner -ext_model_index 0 X"
    puts $handle [list extract_parasitics -ext_model_file $rules]
    puts $handle [list write_spef $spef]
    close $handle
    file delete $spef
    if {[catch {exec openroad -no_splash -no_init -threads [ord::thread_count] -exit $stem.tcl >& $stem.log}]
        || ![file exists $spef]} {
        error "extraction failed, see $stem.log"
    }
}
