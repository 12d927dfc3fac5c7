name,figure,value
iht,bench_cycles_per_rb,219
iht,bench_steady_end_ns,11265.3
iht,bench_steady_start_ns,3301
iht,cell_area_um2,11990.8
iht,core_area_um2,43501.3
iht,die_area_um2,45360.8
iht,excepted_endpoints,3451
iht,exceptions,13
iht,hold_slack_ns,0.00945
iht,max_delays_ns,10.909
iht,period_ns,0.909
iht,power_mw,150.77
iht,setup_slack_ns,0.041673
iht,synth_cells,59718
iht,timed_endpoints,51138
iht,wire_length_um,422801
