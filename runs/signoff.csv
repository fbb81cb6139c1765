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
jde,cell_area_um2,7928.39
jde,core_area_um2,19500
jde,die_area_um2,20407.3
jde,excepted_endpoints,336
jde,exceptions,15
jde,hold_slack_ns,0.012858
jde,max_delays_ns,10.8889
jde,period_ns,0.888889
jde,power_mw,74.5512
jde,setup_slack_ns,0.025272
jde,synth_cells,56990
jde,timed_endpoints,35152
jde,wire_length_um,341676
