name,figure,value
dcu_part,bench_accepts_per_cycle_pct,100
dcu_part,bench_beyond_inv_ack_latency_max_cycles,32
dcu_part,bench_beyond_inv_return_cycles_pct,50.33
dcu_part,bench_beyond_request_wait_max_cycles,142
dcu_part,bench_bound_inv_return_cycles_pct,50
dcu_part,bench_cycles,4207
dcu_part,bench_inv_ack_latency_max_cycles,13
dcu_part,bench_inv_latency_max_cycles,4
dcu_part,bench_inv_return_cycles_pct,50
dcu_part,bench_partial_store_accepts_pct,100
dcu_part,bench_request_wait_max_cycles,142
dcu_part,bench_return_busy_pct,99.97
dcu_part,bench_sab_entries_max,6
dcu_part,bench_store_accepts_pct,96.67
dcu_part,cell_area_um2,4967.84
dcu_part,core_area_um2,17413.9
dcu_part,die_area_um2,18572.8
dcu_part,excepted_endpoints,0
dcu_part,exceptions,2
dcu_part,hold_slack_ns,0.006744
dcu_part,period_ns,1.111
dcu_part,power_mw,32.4766
dcu_part,setup_slack_ns,0.08747
dcu_part,synth_cells,21599
dcu_part,timed_endpoints,33076
dcu_part,wire_length_um,256555
dcu_part_eco,bench_accepts_per_cycle_pct,100
dcu_part_eco,bench_beyond_inv_ack_latency_max_cycles,32
dcu_part_eco,bench_beyond_inv_return_cycles_pct,50.33
dcu_part_eco,bench_beyond_request_wait_max_cycles,142
dcu_part_eco,bench_bound_inv_return_cycles_pct,50
dcu_part_eco,bench_cycles,4207
dcu_part_eco,bench_inv_ack_latency_max_cycles,13
dcu_part_eco,bench_inv_latency_max_cycles,4
dcu_part_eco,bench_inv_return_cycles_pct,50
dcu_part_eco,bench_limit_store_accepts_pct,50
dcu_part_eco,bench_partial_store_accepts_pct,100
dcu_part_eco,bench_request_wait_max_cycles,142
dcu_part_eco,bench_return_busy_pct,99.97
dcu_part_eco,bench_sab_entries_max,5
dcu_part_eco,bench_scattered_store_accepts_pct,50
dcu_part_eco,bench_store_accepts_pct,96.67
dcu_part_eco,bench_stream_full_store_accepts_pct,100
dcu_part_eco,bench_stream_store_accepts_pct,100
dcu_part_eco,cell_area_um2,5115.35
dcu_part_eco,core_area_um2,17413.9
dcu_part_eco,die_area_um2,18572.8
dcu_part_eco,excepted_endpoints,0
dcu_part_eco,exceptions,2
dcu_part_eco,hold_slack_ns,0.00631
dcu_part_eco,period_ns,1.111
dcu_part_eco,power_mw,32.4184
dcu_part_eco,setup_slack_ns,0.050933
dcu_part_eco,synth_cells,22609
dcu_part_eco,timed_endpoints,32140
dcu_part_eco,wire_length_um,274743
dcu_part_r12,bench_accepts_per_cycle_pct,100
dcu_part_r12,bench_beyond_inv_ack_latency_max_cycles,32
dcu_part_r12,bench_beyond_inv_return_cycles_pct,50.33
dcu_part_r12,bench_beyond_request_wait_max_cycles,142
dcu_part_r12,bench_bound_inv_return_cycles_pct,50
dcu_part_r12,bench_cycles,4207
dcu_part_r12,bench_inv_ack_latency_max_cycles,13
dcu_part_r12,bench_inv_latency_max_cycles,4
dcu_part_r12,bench_inv_return_cycles_pct,50
dcu_part_r12,bench_limit_store_accepts_pct,50
dcu_part_r12,bench_partial_store_accepts_pct,100
dcu_part_r12,bench_request_wait_max_cycles,142
dcu_part_r12,bench_return_busy_pct,99.97
dcu_part_r12,bench_sab_entries_max,5
dcu_part_r12,bench_scattered_store_accepts_pct,50
dcu_part_r12,bench_store_accepts_pct,96.67
dcu_part_r12,bench_stream_full_store_accepts_pct,100
dcu_part_r12,bench_stream_store_accepts_pct,100
dcu_part_r12,cell_area_um2,5165.29
dcu_part_r12,core_area_um2,17413.9
dcu_part_r12,die_area_um2,18572.8
dcu_part_r12,excepted_endpoints,0
dcu_part_r12,exceptions,2
dcu_part_r12,hold_slack_ns,0.005952
dcu_part_r12,period_ns,1.111
dcu_part_r12,power_mw,32.5032
dcu_part_r12,setup_slack_ns,0.047425
dcu_part_r12,synth_cells,22609
dcu_part_r12,timed_endpoints,32140
dcu_part_r12,wire_length_um,275425
dcu_part_trial,bench_accepts_per_cycle_pct,100
dcu_part_trial,bench_beyond_inv_ack_latency_max_cycles,32
dcu_part_trial,bench_beyond_inv_return_cycles_pct,50.33
dcu_part_trial,bench_beyond_request_wait_max_cycles,142
dcu_part_trial,bench_bound_inv_return_cycles_pct,50
dcu_part_trial,bench_cycles,4207
dcu_part_trial,bench_inv_ack_latency_max_cycles,13
dcu_part_trial,bench_inv_latency_max_cycles,2
dcu_part_trial,bench_inv_return_cycles_pct,50
dcu_part_trial,bench_limit_store_accepts_pct,50
dcu_part_trial,bench_partial_store_accepts_pct,100
dcu_part_trial,bench_request_wait_max_cycles,142
dcu_part_trial,bench_return_busy_pct,99.97
dcu_part_trial,bench_sab_entries_max,5
dcu_part_trial,bench_scattered_store_accepts_pct,50
dcu_part_trial,bench_store_accepts_pct,96.67
dcu_part_trial,bench_stream_full_store_accepts_pct,100
dcu_part_trial,bench_stream_store_accepts_pct,100
dcu_part_trial,cell_area_um2,5165.29
dcu_part_trial,core_area_um2,17413.9
dcu_part_trial,die_area_um2,18572.8
dcu_part_trial,excepted_endpoints,0
dcu_part_trial,exceptions,2
dcu_part_trial,hold_slack_ns,0.006444
dcu_part_trial,period_ns,1.111
dcu_part_trial,power_mw,32.5039
dcu_part_trial,setup_slack_ns,0.047425
dcu_part_trial,synth_cells,22579
dcu_part_trial,timed_endpoints,32142
dcu_part_trial,wire_length_um,275459
dcu_top,bench_accepts_per_cycle_pct,100
dcu_top,bench_beyond_inv_ack_latency_max_cycles,32
dcu_top,bench_beyond_inv_return_cycles_pct,50.33
dcu_top,bench_beyond_request_wait_max_cycles,142
dcu_top,bench_bound_inv_return_cycles_pct,50
dcu_top,bench_cycles,4207
dcu_top,bench_inv_ack_latency_max_cycles,13
dcu_top,bench_inv_latency_max_cycles,4
dcu_top,bench_inv_return_cycles_pct,50
dcu_top,bench_partial_store_accepts_pct,100
dcu_top,bench_request_wait_max_cycles,142
dcu_top,bench_return_busy_pct,99.97
dcu_top,bench_sab_entries_max,6
dcu_top,bench_store_accepts_pct,96.67
dcu_top,cell_area_um2,8930.92
dcu_top,core_area_um2,187140
dcu_top,die_area_um2,189131
dcu_top,excepted_endpoints,300
dcu_top,exceptions,8
dcu_top,hold_slack_ns,0.003505
dcu_top,max_delays_ns,1.111
dcu_top,period_ns,1.111
dcu_top,power_mw,277.413
dcu_top,setup_slack_ns,0.001656
dcu_top,synth_cells,25780
dcu_top,timed_endpoints,53972
dcu_top,wire_length_um,700322
dcu_top_eco,bench_accepts_per_cycle_pct,100
dcu_top_eco,bench_beyond_inv_ack_latency_max_cycles,32
dcu_top_eco,bench_beyond_inv_return_cycles_pct,50.33
dcu_top_eco,bench_beyond_request_wait_max_cycles,142
dcu_top_eco,bench_bound_inv_return_cycles_pct,50
dcu_top_eco,bench_cycles,4207
dcu_top_eco,bench_inv_ack_latency_max_cycles,13
dcu_top_eco,bench_inv_latency_max_cycles,4
dcu_top_eco,bench_inv_return_cycles_pct,50
dcu_top_eco,bench_limit_store_accepts_pct,50
dcu_top_eco,bench_partial_store_accepts_pct,100
dcu_top_eco,bench_request_wait_max_cycles,142
dcu_top_eco,bench_return_busy_pct,99.97
dcu_top_eco,bench_sab_entries_max,5
dcu_top_eco,bench_scattered_store_accepts_pct,50
dcu_top_eco,bench_store_accepts_pct,96.67
dcu_top_eco,bench_stream_full_store_accepts_pct,100
dcu_top_eco,bench_stream_store_accepts_pct,100
dcu_top_eco,cell_area_um2,8931.37
dcu_top_eco,core_area_um2,187140
dcu_top_eco,die_area_um2,189131
dcu_top_eco,excepted_endpoints,300
dcu_top_eco,exceptions,8
dcu_top_eco,hold_slack_ns,0.001829
dcu_top_eco,max_delays_ns,1.111
dcu_top_eco,period_ns,1.111
dcu_top_eco,power_mw,276.915
dcu_top_eco,setup_slack_ns,0.00177
dcu_top_eco,synth_cells,25780
dcu_top_eco,timed_endpoints,53972
dcu_top_eco,wire_length_um,700506
dcu_top_r12,bench_accepts_per_cycle_pct,100
dcu_top_r12,bench_beyond_inv_ack_latency_max_cycles,32
dcu_top_r12,bench_beyond_inv_return_cycles_pct,50.33
dcu_top_r12,bench_beyond_request_wait_max_cycles,142
dcu_top_r12,bench_bound_inv_return_cycles_pct,50
dcu_top_r12,bench_cycles,4207
dcu_top_r12,bench_inv_ack_latency_max_cycles,13
dcu_top_r12,bench_inv_latency_max_cycles,4
dcu_top_r12,bench_inv_return_cycles_pct,50
dcu_top_r12,bench_limit_store_accepts_pct,50
dcu_top_r12,bench_partial_store_accepts_pct,100
dcu_top_r12,bench_request_wait_max_cycles,142
dcu_top_r12,bench_return_busy_pct,99.97
dcu_top_r12,bench_sab_entries_max,5
dcu_top_r12,bench_scattered_store_accepts_pct,50
dcu_top_r12,bench_store_accepts_pct,96.67
dcu_top_r12,bench_stream_full_store_accepts_pct,100
dcu_top_r12,bench_stream_store_accepts_pct,100
dcu_top_r12,cell_area_um2,9041.12
dcu_top_r12,core_area_um2,187140
dcu_top_r12,die_area_um2,189131
dcu_top_r12,excepted_endpoints,300
dcu_top_r12,exceptions,8
dcu_top_r12,hold_slack_ns,0.004051
dcu_top_r12,max_delays_ns,1.111
dcu_top_r12,period_ns,1.111
dcu_top_r12,power_mw,277.747
dcu_top_r12,setup_slack_ns,0.002919
dcu_top_r12,synth_cells,25746
dcu_top_r12,timed_endpoints,53984
dcu_top_r12,wire_length_um,709395
dcu_top_r121,bench_accepts_per_cycle_pct,100
dcu_top_r121,bench_beyond_inv_ack_latency_max_cycles,32
dcu_top_r121,bench_beyond_inv_return_cycles_pct,50.33
dcu_top_r121,bench_beyond_request_wait_max_cycles,142
dcu_top_r121,bench_bound_inv_return_cycles_pct,50
dcu_top_r121,bench_cycles,4207
dcu_top_r121,bench_inv_ack_latency_max_cycles,13
dcu_top_r121,bench_inv_latency_max_cycles,4
dcu_top_r121,bench_inv_return_cycles_pct,50
dcu_top_r121,bench_limit_store_accepts_pct,50
dcu_top_r121,bench_partial_store_accepts_pct,100
dcu_top_r121,bench_request_wait_max_cycles,142
dcu_top_r121,bench_return_busy_pct,99.97
dcu_top_r121,bench_sab_entries_max,5
dcu_top_r121,bench_scattered_store_accepts_pct,50
dcu_top_r121,bench_store_accepts_pct,96.67
dcu_top_r121,bench_stream_full_store_accepts_pct,100
dcu_top_r121,bench_stream_store_accepts_pct,100
dcu_top_r121,cell_area_um2,8744.28
dcu_top_r121,core_area_um2,187140
dcu_top_r121,die_area_um2,189131
dcu_top_r121,excepted_endpoints,300
dcu_top_r121,exceptions,8
dcu_top_r121,hold_slack_ns,0.005362
dcu_top_r121,max_delays_ns,1.111
dcu_top_r121,period_ns,1.111
dcu_top_r121,power_mw,275.436
dcu_top_r121,setup_slack_ns,0.007025
dcu_top_r121,synth_cells,25855
dcu_top_r121,timed_endpoints,54008
dcu_top_r121,wire_length_um,704858
