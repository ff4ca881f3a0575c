# Top power grid
source $::env(PEA_FLOW)/memory_grid.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# The compact top halves its TopMetal1 straps (PEA_STRAP_PITCH), since that
# layer alone crosses its SRAM rows.
set strap_pitch [expr {[info exists ::env(PEA_STRAP_PITCH)] ? $::env(PEA_STRAP_PITCH) : 37.80}]
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -pitch $strap_pitch -offset 9.45
add_pdn_stripe -grid top -layer TopMetal2 -width 2.20 -pitch 37.80 -offset 9.45
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# upright memories, turned banks after the grid
set upright {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "pea_tile"
        && [$inst getOrient] in {R0 MX MY R180}} {
        lappend upright [$inst getName]
    }
}
upright_memory_grid $upright

define_pdn_grid -name tiles -macro -voltage_domains CORE -cells pea_tile
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}
