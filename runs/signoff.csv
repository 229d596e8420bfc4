name,figure,value
rxdl,bench_ack_latency_cycles,6
rxdl,bench_class_entries,3
rxdl,bench_class_share_long_pct,28
rxdl,bench_class_share_mean_pct,20
rxdl,bench_class_share_pct,19
rxdl,bench_class_share_short_pct,10
rxdl,bench_classes_first_word_latency_cycles,21
rxdl,bench_cycles,6158
rxdl,bench_first_word_latency_cycles,20
rxdl,bench_grant_wait_cycles,38
rxdl,bench_groups_checked,201
rxdl,bench_groups_first_word_latency_cycles,21
rxdl,bench_groups_unbounded,0
rxdl,bench_large_groups,24
rxdl,bench_large_groups_first_word_latency_cycles,24
rxdl,bench_shared_rate_pct,100
rxdl,bench_single17_rate_pct,100
rxdl,bench_single1_flit_rate_pct,56
rxdl,bench_single1_rate_pct,44
rxdl,bench_single_class_rate_pct,100
rxdl,bench_spread_first_word_latency_cycles,20
rxdl,bench_stall_other_class_rate_pct,100
rxdl,cell_area_um2,3768.81
rxdl,core_area_um2,141903
rxdl,die_area_um2,142204
rxdl,excepted_endpoints,578
rxdl,exceptions,16
rxdl,hold_slack_ns,0.009648
rxdl,max_delays_ns,10.709
rxdl,period_ns,0.709
rxdl,power_mw,958.26
rxdl,setup_slack_ns,0.007477
rxdl,synth_cells,10986
rxdl,timed_endpoints,30959
rxdl,wire_length_um,824919
rxdl_queue,bench_ack_latency_cycles,6
rxdl_queue,bench_class_entries,3
rxdl_queue,bench_class_share_long_pct,28
rxdl_queue,bench_class_share_mean_pct,20
rxdl_queue,bench_class_share_pct,19
rxdl_queue,bench_class_share_short_pct,10
rxdl_queue,bench_classes_first_word_latency_cycles,21
rxdl_queue,bench_cycles,6158
rxdl_queue,bench_first_word_latency_cycles,20
rxdl_queue,bench_grant_wait_cycles,38
rxdl_queue,bench_groups_checked,201
rxdl_queue,bench_groups_first_word_latency_cycles,21
rxdl_queue,bench_groups_unbounded,0
rxdl_queue,bench_large_groups,24
rxdl_queue,bench_large_groups_first_word_latency_cycles,24
rxdl_queue,bench_shared_rate_pct,100
rxdl_queue,bench_single17_rate_pct,100
rxdl_queue,bench_single1_flit_rate_pct,56
rxdl_queue,bench_single1_rate_pct,44
rxdl_queue,bench_single_class_rate_pct,100
rxdl_queue,bench_spread_first_word_latency_cycles,20
rxdl_queue,bench_stall_other_class_rate_pct,100
rxdl_queue,cell_area_um2,13170.1
rxdl_queue,core_area_um2,33787.6
rxdl_queue,die_area_um2,35050.3
rxdl_queue,excepted_endpoints,0
rxdl_queue,exceptions,2
rxdl_queue,hold_slack_ns,0.010399
rxdl_queue,period_ns,0.709
rxdl_queue,power_mw,413.451
rxdl_queue,setup_slack_ns,0.004249
rxdl_queue,synth_cells,51639
rxdl_queue,timed_endpoints,100856
rxdl_queue,wire_length_um,778187
rxdl_slice,bench_ack_latency_cycles,6
rxdl_slice,bench_class_entries,3
rxdl_slice,bench_class_share_long_pct,28
rxdl_slice,bench_class_share_mean_pct,20
rxdl_slice,bench_class_share_pct,19
rxdl_slice,bench_class_share_short_pct,10
rxdl_slice,bench_classes_first_word_latency_cycles,21
rxdl_slice,bench_cycles,6158
rxdl_slice,bench_first_word_latency_cycles,20
rxdl_slice,bench_grant_wait_cycles,38
rxdl_slice,bench_groups_checked,201
rxdl_slice,bench_groups_first_word_latency_cycles,21
rxdl_slice,bench_groups_unbounded,0
rxdl_slice,bench_large_groups,24
rxdl_slice,bench_large_groups_first_word_latency_cycles,24
rxdl_slice,bench_shared_rate_pct,100
rxdl_slice,bench_single17_rate_pct,100
rxdl_slice,bench_single1_flit_rate_pct,56
rxdl_slice,bench_single1_rate_pct,44
rxdl_slice,bench_single_class_rate_pct,100
rxdl_slice,bench_spread_first_word_latency_cycles,20
rxdl_slice,bench_stall_other_class_rate_pct,100
rxdl_slice,cell_area_um2,10504.8
rxdl_slice,core_area_um2,18002
rxdl_slice,die_area_um2,18296.9
rxdl_slice,excepted_endpoints,0
rxdl_slice,exceptions,2
rxdl_slice,hold_slack_ns,0.0116
rxdl_slice,period_ns,0.709
rxdl_slice,power_mw,127.848
rxdl_slice,setup_slack_ns,0.005781
rxdl_slice,synth_cells,48617
rxdl_slice,timed_endpoints,62754
rxdl_slice,wire_length_um,662866
