# Spare cells of the tile and the top, one line each, for the hand-off
package require csv

# Each level goes into a database of its own, since one session holds one
# design.
proc read_level {def} {
    set db [odb::dbDatabase_create]
    foreach lef $::env(PEA_LEFS) {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL"} {
        error "could not read $def"
    }
    return [$chip getBlock]
}

set def_orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set lines [list [csv::join {instance cell x_um y_um orientation group tie_net clock_leaf level}]]

foreach {level def} [list tile $::env(PEA_TILE_DEF) top $::env(PEA_TOP_DEF)] {
    set block [read_level $def]
    set dbu [$block getDbUnitsPerMicron]
    set spares {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] && ![string match spare_antenna_* $name]} {
            dict set spares $name $inst
        }
    }
    if {![dict size $spares]} {
        error "no spare cell in $def"
    }

    set flops 0
    foreach name [lsort [dict keys $spares]] {
        set inst [dict get $spares $name]
        set group ""
        regexp {^spare_(\d\d)_} $name -> group

        # A tielo's output is its group's tie net, and a tiehi has none.
        set tie_nets {}
        set clock_leaf ""
        foreach pin [$inst getITerms] {
            set pin_name [[$pin getMTerm] getName]
            set net [$pin getNet]
            if {![$pin isInputSignal] && $pin_name ne "L_LO"} continue
            if {$net eq "NULL"} {
                error "$level: $name/$pin_name is open"
            }
            if {$pin_name eq "CLK"} {
                set clock_leaf [$net getName]
                incr flops
            } else {
                lappend tie_nets [$net getName]
            }
        }
        set tie_nets [lsort -unique $tie_nets]
        if {[llength $tie_nets] > 1} {
            error "$level: the inputs of $name are on [join $tie_nets {, }]"
        }

        lassign [$inst getLocation] x y
        lappend lines [csv::join [list $name [[$inst getMaster] getName] \
            [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
            [dict get $def_orients [$inst getOrient]] $group [lindex $tie_nets 0] $clock_leaf $level]]
    }
    puts "$level: [dict size $spares] spares, $flops of them flops, from $def"
}

set handle [open $::env(PEA_SPARE_LIST) w]
puts $handle [join $lines "\n"]
close $handle
puts "wrote [expr {[llength $lines] - 1}] spares to $::env(PEA_SPARE_LIST)"
