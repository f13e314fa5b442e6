name,figure,value
rast_part,bench_fill_blocks_per_cycle,0.9923
rast_part,cell_area_um2,4244.47
rast_part,core_area_um2,18376
rast_part,die_area_um2,18703.9
rast_part,excepted_endpoints,0
rast_part,exceptions,2
rast_part,hold_slack_ns,0.009505
rast_part,period_ns,0.888
rast_part,power_mw,18.0832
rast_part,setup_slack_ns,0.022441
rast_part,synth_cells,23940
rast_part,timed_endpoints,25899
rast_part,wire_length_um,161050
