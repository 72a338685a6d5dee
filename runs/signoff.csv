name,figure,value
aizawl_msd,bench_track_pair_cycles,2076
aizawl_msd,bench_track_pair_events,1024
aizawl_msd,cell_area_um2,517694
aizawl_msd,core_area_um2,5.81627e+06
aizawl_msd,die_area_um2,5.91934e+06
aizawl_msd,excepted_endpoints,16645
aizawl_msd,exceptions,58
aizawl_msd,hold_slack_ns,0.033591
aizawl_msd,max_delays_ns,124
aizawl_msd,period_ns,10
aizawl_msd,power_mw,103.574
aizawl_msd,setup_slack_ns,0.078325
aizawl_msd,synth_cells,51517
aizawl_msd,timed_endpoints,62901
aizawl_msd,wire_length_um,2.69351e+06
