name,figure,value
maracaibo_ta,bench_first_request_cycles,23
maracaibo_ta,bench_pixels_per_cycle,8
maracaibo_ta,bench_reload_cycles_lost,2
maracaibo_ta,cell_area_um2,6680.94
maracaibo_ta,core_area_um2,180763
maracaibo_ta,die_area_um2,181888
maracaibo_ta,excepted_endpoints,0
maracaibo_ta,exceptions,3
maracaibo_ta,hold_slack_ns,0.01756
maracaibo_ta,period_ns,0.888889
maracaibo_ta,power_mw,108.334
maracaibo_ta,setup_slack_ns,0.016863
maracaibo_ta,synth_cells,12428
maracaibo_ta,timed_endpoints,32020
maracaibo_ta,wire_length_um,1.50789e+06
ta_tile,cell_area_um2,4989.99
ta_tile,core_area_um2,7677.35
ta_tile,die_area_um2,7677.35
ta_tile,excepted_endpoints,0
ta_tile,exceptions,2
ta_tile,hold_slack_ns,0.010446
ta_tile,period_ns,0.888889
ta_tile,power_mw,3.50297
ta_tile,setup_slack_ns,0.011116
ta_tile,synth_cells,26445
ta_tile,timed_endpoints,25640
ta_tile,wire_length_um,173549
