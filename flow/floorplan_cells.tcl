# Clock gates and scan swap after the floorplan

# The clock gates are instantiated in the RTL and must keep their cell
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates [$inst getName]
    }
}
if {![llength $gates]} {
    utl::error FLW 905 "no clock gate found"
}
set_dont_touch [get_cells $gates]
utl::info FLW 902 "[llength $gates] clock gates kept"

source $::env(PEA_FLOW)/scan_swap.tcl
