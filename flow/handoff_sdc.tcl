# Plain SDC of the top for one mode
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $::env(PEA_SRAMS) {
    read_liberty $::env(PEA_SRAM_DIR)/lib/${memory}_slow_1p08V_125C.lib
}
read_liberty $::env(PEA_TILE_VIEWS)/pea_tile_slow.lib
read_db $::env(PEA_ODB)
# Budgets count from the mean clock arrival, so we need the slow parasitics
# as sign-off uses them.
read_spef $::env(PEA_SPEF_SLOW)
set ::clock_tree_built 1
read_sdc $::env(PEA_SDC)
write_sdc -no_timestamp $::env(PEA_OUT)/pea_top_$::env(PEA_MODE).sdc
