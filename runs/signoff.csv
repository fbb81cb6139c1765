name,figure,value
jde,bench_full_end_ns,10067.2
jde,bench_full_start_ns,1178.3
jde,bench_idle_end_ns,28200.5
jde,bench_idle_start_ns,19311.6
jde,bench_lane_edges_per_cycle,1
jde,bench_quarter_end_ns,19222.7
jde,bench_quarter_load_fraction,0.25
jde,bench_quarter_start_ns,10333.8
jde,bench_random_full_edge_rate,1.0006
jde,bench_random_full_end_ns,38746.9
jde,bench_random_full_start_ns,29858
jde,bench_random_idle_end_ns,79573.8
jde,bench_random_idle_start_ns,70684.9
jde,bench_random_pam4_full_edge_rate,1
jde,bench_random_pam4_full_end_ns,59916.8
jde,bench_random_pam4_full_start_ns,51027.9
jde,bench_random_pam4_quarter_edge_rate,0.2507
jde,bench_random_pam4_quarter_end_ns,70507.1
jde,bench_random_pam4_quarter_start_ns,61618.2
jde,bench_random_quarter_edge_rate,0.25
jde,bench_random_quarter_end_ns,49337.2
jde,bench_random_quarter_start_ns,40448.3
jde,bench_steady_end_ns,10539.9
jde,bench_steady_start_ns,1129.3
jde,bench_stream_latency_cycles,17
jde,cell_area_um2,7985.41
jde,core_area_um2,19500
jde,die_area_um2,20407.3
jde,excepted_endpoints,336
jde,exceptions,15
jde,hold_slack_ns,0.012977
jde,max_delays_ns,10.8889
jde,period_ns,0.888889
jde,power_mw,72.4048
jde,setup_slack_ns,0.028129
jde,synth_cells,57863
jde,timed_endpoints,35212
jde,wire_length_um,338792
