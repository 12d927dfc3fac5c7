name,figure,value
iht,bench_cycles_per_rb,243.1
iht,bench_steady_end_ns,12383.7
iht,bench_steady_start_ns,3545.8
iht,cell_area_um2,18220.8
iht,core_area_um2,55537.4
iht,die_area_um2,57635.8
iht,excepted_endpoints,3327
iht,exceptions,13
iht,hold_slack_ns,0.009075
iht,max_delays_ns,10.909
iht,period_ns,0.909
iht,power_mw,157.58
iht,setup_slack_ns,0.027656
iht,synth_cells,96547
iht,timed_endpoints,61446
iht,wire_length_um,695046
