# Draws the top level's layout for the README.
# Usage: openroad -exit doc/layout_picture.tcl   (with DEF, OUT and LEFS set in the environment)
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
save_image -resolution 5.0 {*}$options $::env(OUT)
