name,figure,value
aizawl_msd,bench_track_pair_cycles,2076
aizawl_msd,bench_track_pair_events,1024
aizawl_msd,cell_area_um2,536809
aizawl_msd,core_area_um2,5.83544e+06
aizawl_msd,die_area_um2,5.93869e+06
aizawl_msd,excepted_endpoints,16609
aizawl_msd,exceptions,58
aizawl_msd,hold_slack_ns,0.052687
aizawl_msd,max_delays_ns,124
aizawl_msd,period_ns,10
aizawl_msd,power_mw,105.812
aizawl_msd,setup_slack_ns,-0.390884
aizawl_msd,synth_cells,52436
aizawl_msd,timed_endpoints,64675
aizawl_msd,wire_length_um,2.86505e+06
