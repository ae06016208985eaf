name,figure,value
maracaibo_ta,bench_clamp_first_request_cycles,23
maracaibo_ta,bench_clamp_pixels_per_cycle,8
maracaibo_ta,bench_first_request_cycles,23
maracaibo_ta,bench_pixels_per_cycle,8
maracaibo_ta,bench_reload_cycles_lost,2
maracaibo_ta,cell_area_um2,4794.71
maracaibo_ta,core_area_um2,180763
maracaibo_ta,die_area_um2,181888
maracaibo_ta,excepted_endpoints,0
maracaibo_ta,exceptions,3
maracaibo_ta,hold_slack_ns,0.003175
maracaibo_ta,period_ns,0.888889
maracaibo_ta,power_mw,89.0928
maracaibo_ta,setup_slack_ns,0.024933
maracaibo_ta,synth_cells,12432
maracaibo_ta,timed_endpoints,32020
maracaibo_ta,wire_length_um,1.47128e+06
ta_tile,cell_area_um2,4798.28
ta_tile,core_area_um2,7677.35
ta_tile,die_area_um2,7677.35
ta_tile,excepted_endpoints,0
ta_tile,exceptions,2
ta_tile,hold_slack_ns,0.010537
ta_tile,period_ns,0.888889
ta_tile,power_mw,2.84615
ta_tile,setup_slack_ns,0.007153
ta_tile,synth_cells,26445
ta_tile,timed_endpoints,25342
ta_tile,wire_length_um,176599
ta_tile-eco,cell_area_um2,4847.38
ta_tile-eco,core_area_um2,7677.35
ta_tile-eco,die_area_um2,7677.35
ta_tile-eco,excepted_endpoints,0
ta_tile-eco,exceptions,2
ta_tile-eco,hold_slack_ns,0.010537
ta_tile-eco,period_ns,0.888889
ta_tile-eco,power_mw,2.85375
ta_tile-eco,setup_slack_ns,0.007665
ta_tile-eco,synth_cells,26501
ta_tile-eco,timed_endpoints,25350
ta_tile-eco,wire_length_um,180619
