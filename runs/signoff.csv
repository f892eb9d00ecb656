name,figure,value
huahine_sss,bench_lanes,8
huahine_sss,bench_step_cycles,39
huahine_sss,cell_area_um2,611150
huahine_sss,core_area_um2,2.4101e+06
huahine_sss,die_area_um2,2.47931e+06
huahine_sss,excepted_endpoints,3280
huahine_sss,exceptions,12
huahine_sss,hold_slack_ns,0.074344
huahine_sss,max_delays_ns,47.69
huahine_sss,period_ns,7.69
huahine_sss,power_mw,11.9678
huahine_sss,setup_slack_ns,0.325315
huahine_sss,step_loop_cycles,7
huahine_sss,step_time_ns,299.91
huahine_sss,synth_cells,31395
huahine_sss,timed_endpoints,22028
huahine_sss,wire_length_um,2.27036e+06
huahine_sss_8.51,bench_lanes,8
huahine_sss_8.51,bench_step_cycles,39
huahine_sss_8.51,cell_area_um2,611150
huahine_sss_8.51,core_area_um2,2.4101e+06
huahine_sss_8.51,die_area_um2,2.47931e+06
huahine_sss_8.51,excepted_endpoints,3280
huahine_sss_8.51,exceptions,12
huahine_sss_8.51,hold_slack_ns,0.074344
huahine_sss_8.51,max_delays_ns,48.51
huahine_sss_8.51,period_ns,8.51
huahine_sss_8.51,power_mw,11.1953
huahine_sss_8.51,setup_slack_ns,1.14532
huahine_sss_8.51,step_loop_cycles,7
huahine_sss_8.51,synth_cells,31395
huahine_sss_8.51,timed_endpoints,22028
huahine_sss_8.51,wire_length_um,2.27036e+06
