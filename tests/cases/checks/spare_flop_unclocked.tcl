# The top's first spare flop loses its clock, as if the spare stage had left
# it off its leaf

set spares [lsort [lmap cell [get_cells -quiet spare_*] {
    if {[get_property $cell ref_name] ne "sg13g2_sdfrbpq_1"} continue
    get_full_name $cell
}]]
if {![llength $spares]} {
    puts "FAIL  fault: the top has no spare flop"
    exit 2
}
set pin [get_pins [lindex $spares 0]/CLK]
disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
