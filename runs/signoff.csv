name,figure,value
iht,bench_cycles_per_rb,243.2
iht,bench_steady_end_ns,12389.2
iht,bench_steady_start_ns,3547.6
iht,cell_area_um2,15197.9
iht,core_area_um2,48017.8
iht,die_area_um2,49970.3
iht,excepted_endpoints,3393
iht,exceptions,13
iht,hold_slack_ns,0.009162
iht,max_delays_ns,10.909
iht,period_ns,0.909
iht,power_mw,148.142
iht,setup_slack_ns,0.024607
iht,standard_cell_power_mw,47.0627
iht,synth_cells,80137
iht,timed_endpoints,60388
iht,wire_length_um,571787
