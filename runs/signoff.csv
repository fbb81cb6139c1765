name,figure,value
jde,bench_full_end_ns,10067.2
jde,bench_full_start_ns,1178.3
jde,bench_idle_end_ns,28200.5
jde,bench_idle_start_ns,19311.6
jde,bench_lane_edges_per_cycle,1
jde,bench_quarter_end_ns,19222.7
jde,bench_quarter_load_fraction,0.25
jde,bench_quarter_start_ns,10333.8
jde,bench_steady_end_ns,10539.9
jde,bench_steady_start_ns,1129.3
jde,bench_stream_latency_cycles,17
jde,cell_area_um2,9203.84
jde,core_area_um2,20270.7
jde,die_area_um2,21221.5
jde,excepted_endpoints,336
jde,exceptions,15
jde,hold_slack_ns,0.012899
jde,max_delays_ns,10.8889
jde,period_ns,0.888889
jde,power_mw,79.0111
jde,setup_slack_ns,0.017332
jde,synth_cells,54105
jde,timed_endpoints,35152
jde,wire_length_um,335999
