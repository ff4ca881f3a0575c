# Top power grid: Metal1 followpins, TopMetal1 straps over everything and
# TopMetal2 straps as the top's supply pins. Metal5 straps cross the
# memories' Metal4 supply pins, and the tiles' Metal5 stripes are joined
# from TopMetal1.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.20 -pitch 37.80 -offset 9.45
add_pdn_stripe -grid top -layer TopMetal2 -width 2.20 -pitch 37.80 -offset 9.45
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

define_pdn_grid -name memories -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid memories -layer Metal5 -width 2.60 -pitch 12.60 -offset 6.30
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

define_pdn_grid -name tiles -macro -voltage_domains CORE -cells pea_tile
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}
