# Metal5 straps on the turned banks, after the grid
source $::env(PEA_FLOW)/memory_grid.tcl

set turned {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 MXR90 R270 MYR90}} {
        lappend turned [$inst getName]
    }
}
turned_memory_straps $turned
