# gatesyn synthesis of pea_top, pea_tile as a black box
lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

# Macros' Liberty comes last, since the first file sets the units
set platform $::env(PLATFORM_DIR)
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $::env(SRAM_DIR)/lib/${sram}_slow_1p08V_125C.lib
    read_lef $::env(SRAM_DIR)/lef/$sram.lef
}
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
set_thread_count $::env(THREADS)

# Port budgets count from the mean clock arrival at the registers, so the
# tree's depth is not charged to paths from and to ports.
set_layout_estimate -figures {latency 0}

# Registers stay as written because relay stages and read registers are
# placed apart on purpose, and scan needs every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top pea_top -blackbox pea_tile -ignore_assertions {*}$rtl_files
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
read_sdc -read_dir /opt/signoff flow/pea_top.sdc

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_netlist $out_dir/pea_top.v
