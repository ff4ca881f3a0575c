# Tile 1 gets a 2 ns wire from the clock driver to every pin of its clock net,
# as when its branch of the tree is missing

set outside [get_nets -of_objects [get_pins u_tile1/clk]]
set driver ""
foreach pin [get_pins -of_objects $outside] {
    if {[get_property $pin direction] eq "output"} {
        set driver $pin
    }
}
if {$driver eq ""} {
    set driver [get_ports clk]
}
foreach pin [get_pins -of_objects [get_nets u_tile1/clk]] {
    if {[get_property $pin direction] eq "input"} {
        set_assigned_delay -net -from $driver -to $pin 2.0
    }
}
