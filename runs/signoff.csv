name,figure,value
iht,bench_cycles_per_rb,195
iht,bench_steady_end_ns,10156.1
iht,bench_steady_start_ns,3065.3
iht,cell_area_um2,12416.6
iht,core_area_um2,44602.6
iht,die_area_um2,46485.1
iht,excepted_endpoints,3367
iht,exceptions,13
iht,hold_slack_ns,0.008454
iht,max_delays_ns,10.909
iht,period_ns,0.909
iht,power_mw,153.257
iht,setup_slack_ns,0.042809
iht,synth_cells,66242
iht,timed_endpoints,53058
iht,wire_length_um,466858
