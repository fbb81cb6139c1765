name,figure,value
jde,bench_advance0_end_ns,32636.6
jde,bench_advance0_start_ns,31481
jde,bench_advance1_end_ns,35257.1
jde,bench_advance1_start_ns,34101.5
jde,bench_carry_end_ns,14034.7
jde,bench_carry_start_ns,12081.8
jde,bench_full_edge_rate,1
jde,bench_full_edges_per_cycle,3
jde,bench_full_end_ns,10067.2
jde,bench_full_start_ns,1178.3
jde,bench_idle_edge_rate,0
jde,bench_idle_edges_per_cycle,0
jde,bench_idle_end_ns,28200.5
jde,bench_idle_start_ns,19311.6
jde,bench_lane_edges_per_cycle,1
jde,bench_quarter_edge_rate,0.25
jde,bench_quarter_edges_per_cycle,0.7499
jde,bench_quarter_end_ns,19222.7
jde,bench_quarter_load_fraction,0.25
jde,bench_quarter_start_ns,10333.8
jde,bench_random_full_edge_rate,1.0006
jde,bench_random_full_edges_per_cycle,3.0017
jde,bench_random_full_end_ns,38746.9
jde,bench_random_full_start_ns,29858
jde,bench_random_idle_edge_rate,0
jde,bench_random_idle_edges_per_cycle,0
jde,bench_random_idle_end_ns,79573.8
jde,bench_random_idle_start_ns,70684.9
jde,bench_random_pam4_full_edge_rate,1
jde,bench_random_pam4_full_edges_per_cycle,3
jde,bench_random_pam4_full_end_ns,59916.8
jde,bench_random_pam4_full_start_ns,51027.9
jde,bench_random_pam4_quarter_edge_rate,0.2507
jde,bench_random_pam4_quarter_edges_per_cycle,0.752
jde,bench_random_pam4_quarter_end_ns,70507.1
jde,bench_random_pam4_quarter_start_ns,61618.2
jde,bench_random_quarter_edge_rate,0.25
jde,bench_random_quarter_edges_per_cycle,0.7501
jde,bench_random_quarter_end_ns,49337.2
jde,bench_random_quarter_start_ns,40448.3
jde,bench_steady_end_ns,10539.9
jde,bench_steady_start_ns,1129.3
jde,bench_stream_latency_cycles,17
jde,cell_area_um2,8100.43
jde,core_area_um2,19500
jde,die_area_um2,20407.3
jde,excepted_endpoints,336
jde,exceptions,15
jde,hold_slack_ns,0.013029
jde,max_delays_ns,10.8889
jde,period_ns,0.888889
jde,power_mw,83.1265
jde,setup_slack_ns,0.020669
jde,synth_cells,58416
jde,timed_endpoints,36172
jde,wire_length_um,348126
jde4,bench_advance0_end_ns,42806.8
jde4,bench_advance0_start_ns,41651.3
jde4,bench_advance1_end_ns,45416.7
jde4,bench_advance1_start_ns,44261.1
jde4,bench_carry_end_ns,14037.3
jde4,bench_carry_start_ns,12081.8
jde4,bench_full_edge_rate,1
jde4,bench_full_edges_per_cycle,4
jde4,bench_full_end_ns,10067.2
jde4,bench_full_start_ns,1178.3
jde4,bench_idle_edge_rate,0
jde4,bench_idle_edges_per_cycle,0
jde4,bench_idle_end_ns,28200.5
jde4,bench_idle_start_ns,19311.6
jde4,bench_lane_edges_per_cycle,1
jde4,bench_quarter_edge_rate,0.25
jde4,bench_quarter_edges_per_cycle,1
jde4,bench_quarter_end_ns,19222.7
jde4,bench_quarter_load_fraction,0.25
jde4,bench_quarter_start_ns,10333.8
jde4,bench_random_full_edge_rate,0.7504
jde4,bench_random_full_edges_per_cycle,3.0018
jde4,bench_random_full_end_ns,38746.9
jde4,bench_random_full_start_ns,29858
jde4,bench_random_idle_edge_rate,0
jde4,bench_random_idle_edges_per_cycle,0
jde4,bench_random_idle_end_ns,79573.8
jde4,bench_random_idle_start_ns,70684.9
jde4,bench_random_pam4_full_edge_rate,1
jde4,bench_random_pam4_full_edges_per_cycle,4
jde4,bench_random_pam4_full_end_ns,59916.8
jde4,bench_random_pam4_full_start_ns,51027.9
jde4,bench_random_pam4_quarter_edge_rate,0.2521
jde4,bench_random_pam4_quarter_edges_per_cycle,1.0085
jde4,bench_random_pam4_quarter_end_ns,70507.1
jde4,bench_random_pam4_quarter_start_ns,61618.2
jde4,bench_random_quarter_edge_rate,0.1875
jde4,bench_random_quarter_edges_per_cycle,0.7501
jde4,bench_random_quarter_end_ns,49337.2
jde4,bench_random_quarter_start_ns,40448.3
jde4,bench_steady_end_ns,10507.9
jde4,bench_steady_start_ns,1132.8
jde4,bench_stream_latency_cycles,17
jde4,cell_area_um2,9919.21
jde4,core_area_um2,22672.6
jde4,die_area_um2,23759.6
jde4,excepted_endpoints,336
jde4,exceptions,15
jde4,hold_slack_ns,0.012748
jde4,max_delays_ns,10.8889
jde4,period_ns,0.888889
jde4,power_mw,102.719
jde4,setup_slack_ns,0.020435
jde4,synth_cells,72544
jde4,timed_endpoints,42498
jde4,wire_length_um,460953
jde4f,bench_advance0_end_ns,41602.8
jde4f,bench_advance0_start_ns,40562.8
jde4f,bench_advance1_end_ns,44042.8
jde4f,bench_advance1_start_ns,43002.8
jde4f,bench_carry_end_ns,12792.4
jde4f,bench_carry_start_ns,11032.4
jde4f,bench_full_edge_rate,1
jde4f,bench_full_edges_per_cycle,4
jde4f,bench_full_end_ns,9172.4
jde4f,bench_full_start_ns,1172.4
jde4f,bench_idle_edge_rate,0
jde4f,bench_idle_edges_per_cycle,0
jde4f,bench_idle_end_ns,25492.4
jde4f,bench_idle_start_ns,17492.4
jde4f,bench_lane_edges_per_cycle,1
jde4f,bench_quarter_edge_rate,0.25
jde4f,bench_quarter_edges_per_cycle,1
jde4f,bench_quarter_end_ns,17412.4
jde4f,bench_quarter_load_fraction,0.25
jde4f,bench_quarter_start_ns,9412.4
jde4f,bench_random_full_edge_rate,0.7504
jde4f,bench_random_full_edges_per_cycle,3.0018
jde4f,bench_random_full_end_ns,35052.4
jde4f,bench_random_full_start_ns,27052.4
jde4f,bench_random_idle_edge_rate,0
jde4f,bench_random_idle_edges_per_cycle,0
jde4f,bench_random_idle_end_ns,72192.4
jde4f,bench_random_idle_start_ns,64192.4
jde4f,bench_random_pam4_full_edge_rate,1
jde4f,bench_random_pam4_full_edges_per_cycle,4
jde4f,bench_random_pam4_full_end_ns,54332.4
jde4f,bench_random_pam4_full_start_ns,46332.4
jde4f,bench_random_pam4_quarter_edge_rate,0.2521
jde4f,bench_random_pam4_quarter_edges_per_cycle,1.0083
jde4f,bench_random_pam4_quarter_end_ns,64032.4
jde4f,bench_random_pam4_quarter_start_ns,56032.4
jde4f,bench_random_quarter_edge_rate,0.1875
jde4f,bench_random_quarter_edges_per_cycle,0.7502
jde4f,bench_random_quarter_end_ns,44712.4
jde4f,bench_random_quarter_start_ns,36712.4
jde4f,bench_steady_end_ns,9521.2
jde4f,bench_steady_start_ns,1083.6
jde4f,bench_stream_latency_cycles,17
jde4f,cell_area_um2,9941.94
jde4f,core_area_um2,23342.5
jde4f,die_area_um2,24306.4
jde4f,excepted_endpoints,336
jde4f,exceptions,15
jde4f,hold_slack_ns,0.013039
jde4f,max_delays_ns,10.8
jde4f,period_ns,0.8
jde4f,power_mw,114.672
jde4f,setup_slack_ns,0.016253
jde4f,synth_cells,73098
jde4f,timed_endpoints,42498
jde4f,wire_length_um,443640
