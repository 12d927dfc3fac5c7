name,figure,value
iht,bench_cycles_per_rb,195
iht,bench_steady_end_ns,10156.1
iht,bench_steady_start_ns,3065.3
iht,cell_area_um2,14192.5
iht,core_area_um2,44602.6
iht,die_area_um2,46485.1
iht,excepted_endpoints,3383
iht,exceptions,13
iht,hold_slack_ns,0.009637
iht,max_delays_ns,10.909
iht,period_ns,0.909
iht,power_mw,157.562
iht,setup_slack_ns,0.031794
iht,standard_cell_power_mw,46.4372
iht,synth_cells,76316
iht,timed_endpoints,56084
iht,wire_length_um,506940
