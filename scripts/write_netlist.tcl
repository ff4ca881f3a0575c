# Netlist of a DEF without fill and decap cells

foreach lef $::env(PEA_LEFS) {
    read_lef $lef
}
read_def $::env(PEA_DEF)

set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    # Antenna diodes stay because the level's parasitics name their pins.
    if {[regexp {_(fill|decap)_} $master] && $master ni $fillers} {
        lappend fillers $master
    }
}
write_verilog -remove_cells $fillers $::env(PEA_NETLIST)
