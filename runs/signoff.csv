name,figure,value
sau_head,bench_tile_cycles,130
sau_head,cell_area_um2,6471.42
sau_head,core_area_um2,21065.7
sau_head,die_area_um2,21418.7
sau_head,excepted_endpoints,0
sau_head,exceptions,2
sau_head,hold_slack_ns,0.006071
sau_head,period_ns,1.111
sau_head,power_mw,45.9047
sau_head,setup_slack_ns,0.01415
sau_head,synth_cells,37283
sau_head,timed_endpoints,24752
sau_head,wire_length_um,358063
sau_head_b0,bench_tile_cycles,130
sau_head_b0,cell_area_um2,6543.66
sau_head_b0,core_area_um2,21065.7
sau_head_b0,die_area_um2,21418.7
sau_head_b0,excepted_endpoints,0
sau_head_b0,exceptions,2
sau_head_b0,hold_slack_ns,0.00334
sau_head_b0,period_ns,1.111
sau_head_b0,power_mw,46.0586
sau_head_b0,setup_slack_ns,0.018734
sau_head_b0,synth_cells,47885
sau_head_b0,timed_endpoints,24752
sau_head_b0,wire_length_um,365261
sau_top,bench_tile_cycles,130
sau_top,cell_area_um2,4595.53
sau_top,core_area_um2,212965
sau_top,die_area_um2,214138
sau_top,excepted_endpoints,114
sau_top,exceptions,17
sau_top,hold_slack_ns,0.003168
sau_top,max_delays_ns,1.111
sau_top,period_ns,1.111
sau_top,power_mw,377.621
sau_top,setup_slack_ns,0.016956
sau_top,synth_cells,20716
sau_top,timed_endpoints,36957
sau_top,wire_length_um,297467
sau_top_b0,bench_tile_cycles,130
sau_top_b0,cell_area_um2,4621.99
sau_top_b0,core_area_um2,212965
sau_top_b0,die_area_um2,214138
sau_top_b0,excepted_endpoints,114
sau_top_b0,exceptions,17
sau_top_b0,hold_slack_ns,0.003672
sau_top_b0,max_delays_ns,1.111
sau_top_b0,period_ns,1.111
sau_top_b0,power_mw,377.757
sau_top_b0,setup_slack_ns,0.021251
sau_top_b0,synth_cells,28957
sau_top_b0,timed_endpoints,36957
sau_top_b0,wire_length_um,298348
