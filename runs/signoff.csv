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
