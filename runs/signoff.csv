name,figure,value
iht,bench_cycles_per_rb,243.2
iht,bench_steady_end_ns,12389.2
iht,bench_steady_start_ns,3547.6
iht,cell_area_um2,16218.1
iht,core_area_um2,50661.9
iht,die_area_um2,52666.9
iht,excepted_endpoints,3393
iht,exceptions,13
iht,hold_slack_ns,0.008951
iht,max_delays_ns,10.909
iht,period_ns,0.909
iht,power_mw,151.291
iht,setup_slack_ns,0.021225
iht,standard_cell_power_mw,50.2162
iht,synth_cells,87892
iht,timed_endpoints,64408
iht,wire_length_um,588862
