# Hand-off views of the routed top for one corner
# Run one corner a session, because with several corners loaded every view
# takes the slow clock to output.
set corner $::env(PEA_CORNER)
set out $::env(PEA_OUT)
set cell_libraries {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C typ sg13g2_stdcell_typ_1p20V_25C}
set memory_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# libraries of the corner
read_liberty $::env(PLATFORM_DIR)/lib/[dict get $cell_libraries $corner].lib
foreach memory $::env(PEA_SRAMS) {
    read_liberty $::env(PEA_SRAM_DIR)/lib/${memory}_[dict get $memory_corners $corner].lib
}
read_liberty $::env(PEA_TILE_VIEWS)/pea_tile_$corner.lib

read_db $::env(PEA_ODB)
set ::clock_tree_built 1
read_sdc $::env(PEA_SDC)
set_propagated_clock [all_clocks]

# parasitics, scaled as sign-off scales them
source $::env(PEA_FLOW)/corner_parasitics.tcl
scale_spef $::env(PEA_SPEF) $out/pea_top_$corner.spef [dict get $corner_rc_scale $corner]
scale_spef $::env(PEA_TILE_SPEF) $out/pea_tile_$corner.spef [dict get $corner_rc_scale $corner]
read_spef $out/pea_top_$corner.spef

write_timing_model -library_name pea_top_$corner $out/pea_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/pea_top.lef
}
