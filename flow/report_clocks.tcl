# Clock arrival by level at the slow corner
set platform $::env(PLATFORM_DIR)
foreach library [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(PEA_EXTRA_LIBS)] {
    read_liberty $library
}
read_db $::env(PEA_ODB)
set ::env(PEA_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(PEA_SPEF)]} {
    read_spef $::env(PEA_SPEF)
} else {
    estimate_parasitics -placement
}

# latest rising arrival at a pin
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {[regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
        return [list $clock $late]
    }
    return {}
}

proc summary {label values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-28s %6d pins  min %.3f  mean %.3f  max %.3f  spread %.3f ns" $label [llength $values] \
        [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

set block [ord::get_db_block]
set registers {}
set memories {}
set tiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq "pea_tile"} {
            lappend tiles $inst
        } else {
            lappend memories $inst
        }
    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        set found [clock_arrival [get_pins [$inst getName]/CLK]]
        if {[llength $found]} {
            dict lappend registers [lindex $found 0] [lindex $found 1]
            dict set arrivals [$inst getName] [lindex $found 1]
        }
    }
}
dict for {clock values} $registers {
    summary "registers on $clock" $values
}

# memory clocks against their readers
# A memory may be early by the reserve, never late.
if {[llength $memories]} {
    set offsets {}
    foreach memory $memories {
        set own [lindex [clock_arrival [get_pins [$memory getName]/A_CLK]] 1]
        set readers {}
        foreach pin [$memory getITerms] {
            if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
            foreach sink [[$pin getNet] getITerms] {
                set name [[$sink getInst] getName]
                if {[dict exists $arrivals $name]} {
                    lappend readers [dict get $arrivals $name]
                }
            }
        }
        if {![llength $readers]} continue
        set mean [expr {[tcl::mathop::+ {*}$readers] / [llength $readers]}]
        lappend offsets [expr {$mean - $own}]
        puts [format "memory %-34s clock %.3f  read registers %.3f (%d)  early by %+.3f ns" \
            [$memory getName] $own $mean [llength $readers] [expr {$mean - $own}]]
    }
    summary "memory clocks early by" $offsets
}

foreach tile $tiles {
    puts [format "tile %-10s clock pin %.3f ns" [$tile getName] [lindex [clock_arrival [get_pins [$tile getName]/clk]] 1]]
}
