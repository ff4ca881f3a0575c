name,figure,value
pea_tile,bench_cycles_per_output,5
pea_tile,bench_power_from_ns,10370
pea_tile,bench_power_to_ns,57308
pea_tile,cell_area_um2,275780
pea_tile,core_area_um2,769306
pea_tile,die_area_um2,788393
pea_tile,excepted_endpoints,0
pea_tile,exceptions,4
pea_tile,hold_slack_ns,0.080035
pea_tile,period_ns,6.51
pea_tile,power_mw,30.5868
pea_tile,setup_slack_ns,0.04694
pea_tile,synth_cells,13598
pea_tile,timed_endpoints,7637
pea_tile,wire_length_um,1.66624e+06
