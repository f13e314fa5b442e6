name,figure,value
rast_part,bench_fill_blocks_per_cycle,0.9923
rast_part,cell_area_um2,4239.73
rast_part,core_area_um2,18376
rast_part,die_area_um2,18703.9
rast_part,excepted_endpoints,0
rast_part,exceptions,1
rast_part,hold_slack_ns,0.00841
rast_part,period_ns,0.888
rast_part,power_mw,18.0087
rast_part,setup_slack_ns,0.023559
rast_part,synth_cells,23744
rast_part,timed_endpoints,31083
rast_part,wire_length_um,156936
rast_top,bench_fill_blocks_per_cycle,0.9923
rast_top,cell_area_um2,6055.19
rast_top,core_area_um2,178183
rast_top,die_area_um2,178720
rast_top,excepted_endpoints,13539
rast_top,exceptions,13
rast_top,hold_slack_ns,0.009312
rast_top,max_delays_ns,10.888
rast_top,period_ns,0.888
rast_top,power_mw,150.241
rast_top,setup_slack_ns,0.04562
rast_top,synth_cells,27916
rast_top,timed_endpoints,47988
rast_top,wire_length_um,345566
