name,figure,value
ta_tile,cell_area_um2,4849.31
ta_tile,core_area_um2,7677.35
ta_tile,die_area_um2,7677.35
ta_tile,excepted_endpoints,0
ta_tile,exceptions,2
ta_tile,hold_slack_ns,0.007402
ta_tile,period_ns,0.888889
ta_tile,power_mw,2.69832
ta_tile,setup_slack_ns,0.023442
ta_tile,synth_cells,26525
ta_tile,timed_endpoints,25424
ta_tile,wire_length_um,158383
