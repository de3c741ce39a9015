name,figure,value
grayling_mgt,bench_clear_copy_edge_copies_per_cycle,3.777
grayling_mgt,bench_clear_taking_copies_per_cycle,1
grayling_mgt,bench_clear_traffic_copies_per_cycle,1.717
grayling_mgt,bench_first_copy_cycles,8
grayling_mgt,bench_follow_cycles,7
grayling_mgt,bench_hop_cycles,5
grayling_mgt,bench_replications_per_cycle,4
grayling_mgt,bench_single_group_replications_per_cycle,1.238
grayling_mgt,bench_walkers,48
grayling_mgt,cell_area_um2,14036.1
grayling_mgt,core_area_um2,43624.7
grayling_mgt,die_area_um2,46214.1
grayling_mgt,die_aspect,2
grayling_mgt,excepted_endpoints,316
grayling_mgt,exceptions,11
grayling_mgt,hold_slack_ns,0.006406
grayling_mgt,max_delays_ns,0.888
grayling_mgt,period_ns,0.888
grayling_mgt,power_mw,134.439
grayling_mgt,replication_rate_ratio,1
grayling_mgt,setup_slack_ns,0.122475
grayling_mgt,synth_cells,73458
grayling_mgt,timed_endpoints,91663
grayling_mgt,wire_length_um,1.4559e+06
grayling_mgt_1250,bench_clear_copy_edge_copies_per_cycle,3.77
grayling_mgt_1250,bench_clear_taking_copies_per_cycle,1
grayling_mgt_1250,bench_clear_traffic_copies_per_cycle,1.661
grayling_mgt_1250,bench_first_copy_cycles,8
grayling_mgt_1250,bench_follow_cycles,7
grayling_mgt_1250,bench_hop_cycles,5
grayling_mgt_1250,bench_replications_per_cycle,4
grayling_mgt_1250,bench_single_group_replications_per_cycle,1.238
grayling_mgt_1250,bench_walkers,48
grayling_mgt_1250,cell_area_um2,14036.1
grayling_mgt_1250,core_area_um2,43624.7
grayling_mgt_1250,die_area_um2,46214.1
grayling_mgt_1250,die_aspect,2
grayling_mgt_1250,excepted_endpoints,316
grayling_mgt_1250,exceptions,11
grayling_mgt_1250,hold_slack_ns,0.006406
grayling_mgt_1250,max_delays_ns,0.8
grayling_mgt_1250,period_ns,0.8
grayling_mgt_1250,power_mw,148.962
grayling_mgt_1250,replication_rate_ratio,1
grayling_mgt_1250,setup_slack_ns,0.035453
grayling_mgt_1250,synth_cells,73458
grayling_mgt_1250,timed_endpoints,91663
grayling_mgt_1250,wire_length_um,1.4559e+06
grayling_mgt_counter_clear,bench_clear_copy_edge_copies_per_cycle,3.777
grayling_mgt_counter_clear,bench_clear_taking_copies_per_cycle,1
grayling_mgt_counter_clear,bench_clear_traffic_copies_per_cycle,1.717
grayling_mgt_counter_clear,bench_first_copy_cycles,8
grayling_mgt_counter_clear,bench_follow_cycles,7
grayling_mgt_counter_clear,bench_hop_cycles,5
grayling_mgt_counter_clear,bench_replications_per_cycle,4
grayling_mgt_counter_clear,bench_single_group_replications_per_cycle,1.238
grayling_mgt_counter_clear,bench_walkers,48
grayling_mgt_counter_clear,cell_area_um2,13867.1
grayling_mgt_counter_clear,core_area_um2,43624.7
grayling_mgt_counter_clear,die_area_um2,46214.1
grayling_mgt_counter_clear,die_aspect,2
grayling_mgt_counter_clear,excepted_endpoints,317
grayling_mgt_counter_clear,exceptions,12
grayling_mgt_counter_clear,hold_slack_ns,0.006425
grayling_mgt_counter_clear,max_delays_ns,0.888
grayling_mgt_counter_clear,period_ns,0.888
grayling_mgt_counter_clear,power_mw,134.291
grayling_mgt_counter_clear,replication_rate_ratio,1
grayling_mgt_counter_clear,setup_slack_ns,0.039841
grayling_mgt_counter_clear,synth_cells,72660
grayling_mgt_counter_clear,timed_endpoints,74060
grayling_mgt_counter_clear,wire_length_um,1.41344e+06
