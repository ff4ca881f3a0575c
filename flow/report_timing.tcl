# Setup timing of a stage's database at the slow corner, func mode
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach library $::env(PEA_EXTRA_LIBS) {
    read_liberty $library
}
read_db $::env(PEA_ODB)
read_sdc $::env(PEA_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
