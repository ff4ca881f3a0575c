# Timing view and abstract of the placed tile for one corner (PEA_CORNER)
set corner $::env(PEA_CORNER)
set platform $::env(PLATFORM_DIR)
set libraries {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C typ sg13g2_stdcell_typ_1p20V_25C}

read_liberty $platform/lib/[dict get $libraries $corner].lib
read_db $::env(PEA_ODB)
read_sdc $::env(PEA_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name pea_tile_$corner $::env(PEA_OUT)/pea_tile_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(PEA_OUT)/pea_tile.lef
