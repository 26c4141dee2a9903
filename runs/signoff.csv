name,figure,value
lse_slice,bench_burst_drain_overlap,0.999
lse_slice,bench_burst_end_ns,4605
lse_slice,bench_burst_start_ns,3975.6
lse_slice,bench_coalesced,30
lse_slice,bench_cycles,7498
lse_slice,bench_drain_cycles,1034
lse_slice,bench_epoch_cycles,2053
lse_slice,bench_event_rate,0.9296
lse_slice,bench_full_table_event_rate,1
lse_slice,bench_largest_counter,65536
lse_slice,bench_one_latency_sample_rate,1
lse_slice,bench_one_slice_sample_rate,1
lse_slice,bench_queue_burst,24
lse_slice,bench_sample_rate,0.9873
lse_slice,cell_area_um2,3344.32
lse_slice,core_area_um2,17091.8
lse_slice,die_area_um2,17706.7
lse_slice,excepted_endpoints,270
lse_slice,exceptions,8
lse_slice,hold_slack_ns,0.004301
lse_slice,max_delays_ns,0.888889
lse_slice,period_ns,0.888889
lse_slice,power_mw,17.8484
lse_slice,setup_slack_ns,0.003931
lse_slice,synth_cells,21167
lse_slice,timed_endpoints,16430
lse_slice,wire_length_um,132834
lse_top,bench_burst_drain_overlap,0.999
lse_top,bench_burst_end_ns,4605
lse_top,bench_burst_start_ns,3975.6
lse_top,bench_coalesced,30
lse_top,bench_cycles,7498
lse_top,bench_drain_cycles,1034
lse_top,bench_epoch_cycles,2053
lse_top,bench_event_rate,0.9296
lse_top,bench_full_table_event_rate,1
lse_top,bench_largest_counter,65536
lse_top,bench_one_latency_sample_rate,1
lse_top,bench_one_slice_sample_rate,1
lse_top,bench_queue_burst,24
lse_top,bench_sample_rate,0.9873
lse_top,cell_area_um2,7290.83
lse_top,core_area_um2,107347
lse_top,die_area_um2,108810
lse_top,excepted_endpoints,922
lse_top,exceptions,12
lse_top,hold_slack_ns,0.002267
lse_top,max_delays_ns,4.88889
lse_top,period_ns,0.888889
lse_top,power_mw,116.652
lse_top,setup_slack_ns,0.001995
lse_top,synth_cells,37269
lse_top,timed_endpoints,35553
lse_top,wire_length_um,447098
