name,figure,value
sau_head,bench_tile_cycles,130
sau_head,cell_area_um2,6527.95
sau_head,core_area_um2,21065.7
sau_head,die_area_um2,21418.7
sau_head,excepted_endpoints,0
sau_head,exceptions,2
sau_head,hold_slack_ns,0.006595
sau_head,period_ns,1.111
sau_head,power_mw,46.0525
sau_head,setup_slack_ns,0.015251
sau_head,synth_cells,37283
sau_head,timed_endpoints,24752
sau_head,wire_length_um,366243
sau_top,bench_tile_cycles,130
sau_top,cell_area_um2,4677.7
sau_top,core_area_um2,215568
sau_top,die_area_um2,216695
sau_top,excepted_endpoints,114
sau_top,exceptions,15
sau_top,hold_slack_ns,-0.054268
sau_top,max_delays_ns,1.111
sau_top,period_ns,1.111
sau_top,power_mw,377.448
sau_top,setup_slack_ns,0.013772
sau_top,synth_cells,20721
sau_top,timed_endpoints,37005
sau_top,wire_length_um,291350
