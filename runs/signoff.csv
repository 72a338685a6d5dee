name,figure,value
aizawl_msd,bench_backpressure_region_drops,34
aizawl_msd,bench_dense_flags_region_drops,0
aizawl_msd,bench_index_wrap_region_drops,0
aizawl_msd,bench_long_region_region_drops,0
aizawl_msd,bench_nested_types_region_drops,0
aizawl_msd,bench_reset_core_region_drops,0
aizawl_msd,bench_reset_rd_region_drops,0
aizawl_msd,bench_reset_ring_region_drops,0
aizawl_msd,bench_ring_config_region_drops,0
aizawl_msd,bench_table_fill_region_drops,480
aizawl_msd,bench_track_overflow_region_drops,0
aizawl_msd,bench_track_pair_cycles,2076
aizawl_msd,bench_track_pair_events,1024
aizawl_msd,bench_workload_region_drops,0
aizawl_msd,cell_area_um2,588740
aizawl_msd,core_area_um2,5.81627e+06
aizawl_msd,die_area_um2,5.91934e+06
aizawl_msd,excepted_endpoints,18239
aizawl_msd,exceptions,58
aizawl_msd,hold_slack_ns,0.04505
aizawl_msd,max_delays_ns,124
aizawl_msd,period_ns,10
aizawl_msd,power_mw,109.716
aizawl_msd,setup_slack_ns,0.114351
aizawl_msd,synth_cells,59617
aizawl_msd,timed_endpoints,68920
aizawl_msd,wire_length_um,2.93072e+06
