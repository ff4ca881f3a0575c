# Draws the top level's layout for the README.
# Usage: openroad -exit doc/layout_picture.tcl   (with DEF, OUT and LEFS set in the environment,
# AREA as "x0 y0 x1 y1" in microns for a part of it, and RESOLUTION in
# microns a pixel for the whole)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set options {}
foreach {control value} {
    "Nets/Power" false
    "Nets/Ground" false
    "Nets/Clock" true
} {
    lappend options -display_option [list $control $value]
}
# A part is drawn without signal and clock wires.
if {[info exists ::env(AREA)]} {
    lappend options -area $::env(AREA) -display_option {Nets/Signal false} -display_option {Nets/Clock false}
    save_image -resolution 0.25 {*}$options $::env(OUT)
} else {
    set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 5.0}]
    save_image -resolution $resolution {*}$options $::env(OUT)
}
