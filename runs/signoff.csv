name,figure,value
pea_tile,bench_cycles_per_output,5
pea_tile,bench_power_from_ns,10370
pea_tile,bench_power_to_ns,57308
pea_tile,cell_area_um2,247070
pea_tile,core_area_um2,366736
pea_tile,die_area_um2,377132
pea_tile,excepted_endpoints,0
pea_tile,exceptions,4
pea_tile,hold_slack_ns,0.074476
pea_tile,period_ns,6.51
pea_tile,power_mw,24.7278
pea_tile,setup_slack_ns,0.310346
pea_tile,synth_cells,13599
pea_tile,timed_endpoints,7637
pea_tile,wire_length_um,937387
pea_tile_spares,bench_cycles_per_output,5
pea_tile_spares,bench_power_from_ns,10370
pea_tile_spares,bench_power_to_ns,57308
pea_tile_spares,cell_area_um2,250844
pea_tile_spares,core_area_um2,366736
pea_tile_spares,die_area_um2,377132
pea_tile_spares,excepted_endpoints,0
pea_tile_spares,exceptions,4
pea_tile_spares,hold_slack_ns,0.07652
pea_tile_spares,period_ns,6.51
pea_tile_spares,power_mw,24.8113
pea_tile_spares,setup_slack_ns,0.289451
pea_tile_spares,synth_cells,13599
pea_tile_spares,timed_endpoints,7637
pea_tile_spares,wire_length_um,940594
pea_top,bench_cycles_per_output,5
pea_top,bench_power_from_ns,10370
pea_top,bench_power_to_ns,57308
pea_top,cell_area_um2,748578
pea_top,core_area_um2,4.54988e+06
pea_top,die_area_um2,4.58667e+06
pea_top,excepted_endpoints,204
pea_top,exceptions,10
pea_top,hold_slack_ns,0.100073
pea_top,max_delays_ns,26.51
pea_top,period_ns,6.51
pea_top,power_mw,132.186
pea_top,setup_slack_ns,0.319931
pea_top,synth_cells,16369
pea_top,timed_endpoints,38174
pea_top,wire_length_um,3.13107e+06
pea_top_compact,bench_cycles_per_output,5
pea_top_compact,bench_power_from_ns,10370
pea_top_compact,bench_power_to_ns,57308
pea_top_compact,cell_area_um2,734863
pea_top_compact,core_area_um2,2.24541e+06
pea_top_compact,die_area_um2,3.84201e+06
pea_top_compact,excepted_endpoints,392
pea_top_compact,exceptions,10
pea_top_compact,hold_slack_ns,0.10005
pea_top_compact,max_delays_ns,26.51
pea_top_compact,period_ns,6.51
pea_top_compact,power_mw,130.84
pea_top_compact,setup_slack_ns,0.27864
pea_top_compact,synth_cells,16539
pea_top_compact,timed_endpoints,38379
pea_top_compact,wire_length_um,3.32082e+06
pea_top_eco1,bench_cycles_per_output,5
pea_top_eco1,bench_power_from_ns,10370
pea_top_eco1,bench_power_to_ns,57308
pea_top_eco1,cell_area_um2,753170
pea_top_eco1,core_area_um2,4.54988e+06
pea_top_eco1,die_area_um2,4.58667e+06
pea_top_eco1,excepted_endpoints,392
pea_top_eco1,exceptions,10
pea_top_eco1,hold_slack_ns,0.077396
pea_top_eco1,max_delays_ns,26.51
pea_top_eco1,period_ns,6.51
pea_top_eco1,power_mw,132.261
pea_top_eco1,setup_slack_ns,0.343436
pea_top_eco1,synth_cells,16539
pea_top_eco1,timed_endpoints,38393
pea_top_eco1,wire_length_um,3.15195e+06
pea_top_spares,bench_cycles_per_output,5
pea_top_spares,bench_power_from_ns,10370
pea_top_spares,bench_power_to_ns,57308
pea_top_spares,cell_area_um2,746123
pea_top_spares,core_area_um2,2.24541e+06
pea_top_spares,die_area_um2,3.84201e+06
pea_top_spares,excepted_endpoints,400
pea_top_spares,exceptions,10
pea_top_spares,hold_slack_ns,0.070278
pea_top_spares,max_delays_ns,26.51
pea_top_spares,period_ns,6.51
pea_top_spares,power_mw,131.453
pea_top_spares,setup_slack_ns,0.096578
pea_top_spares,synth_cells,16652
pea_top_spares,timed_endpoints,38369
pea_top_spares,wire_length_um,3.30726e+06
