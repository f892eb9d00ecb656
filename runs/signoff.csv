name,figure,value
huahine_sss,bench_lanes,8
huahine_sss,bench_step_cycles,39
huahine_sss,cell_area_um2,610415
huahine_sss,core_area_um2,2.4101e+06
huahine_sss,die_area_um2,2.47931e+06
huahine_sss,excepted_endpoints,3280
huahine_sss,exceptions,12
huahine_sss,hold_slack_ns,0.054066
huahine_sss,max_delays_ns,47.69
huahine_sss,period_ns,7.69
huahine_sss,power_mw,12.1133
huahine_sss,setup_slack_ns,0.285884
huahine_sss,step_loop_cycles,7
huahine_sss,step_time_ns,299.91
huahine_sss,synth_cells,31284
huahine_sss,timed_endpoints,21938
huahine_sss,wire_length_um,2.28297e+06
huahine_sss_8.51,bench_lanes,8
huahine_sss_8.51,bench_step_cycles,39
huahine_sss_8.51,cell_area_um2,610415
huahine_sss_8.51,core_area_um2,2.4101e+06
huahine_sss_8.51,die_area_um2,2.47931e+06
huahine_sss_8.51,excepted_endpoints,3280
huahine_sss_8.51,exceptions,12
huahine_sss_8.51,hold_slack_ns,0.054066
huahine_sss_8.51,max_delays_ns,48.51
huahine_sss_8.51,period_ns,8.51
huahine_sss_8.51,power_mw,11.3272
huahine_sss_8.51,setup_slack_ns,1.10588
huahine_sss_8.51,step_loop_cycles,7
huahine_sss_8.51,synth_cells,31284
huahine_sss_8.51,timed_endpoints,21938
huahine_sss_8.51,wire_length_um,2.28297e+06
