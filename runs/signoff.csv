name,figure,value
cdm_rx,cell_area_um2,868677
cdm_rx,core_area_um2,1.73493e+06
cdm_rx,die_area_um2,1.75804e+06
cdm_rx,excepted_endpoints,0
cdm_rx,exceptions,2
cdm_rx,hold_slack_ns,0.072598
cdm_rx,period_ns,7.692
cdm_rx,power_mw,56.097
cdm_rx,setup_slack_ns,0.292575
cdm_rx,synth_cells,37229
cdm_rx,timed_endpoints,49416
cdm_rx,wire_length_um,2.02661e+06
cdm_top,bench_lane_targets_per_chirp,8
cdm_top,bench_loop_cycles,14
cdm_top,bench_target_cycles,288
cdm_top,bench_targets_per_chirp,16
cdm_top,cell_area_um2,536536
cdm_top,core_area_um2,1.394e+07
cdm_top,die_area_um2,1.40041e+07
cdm_top,excepted_endpoints,10285
cdm_top,exceptions,14
cdm_top,hold_slack_ns,0.121619
cdm_top,max_delays_ns,27
cdm_top,period_ns,7.692
cdm_top,power_mw,269.182
cdm_top,setup_slack_ns,0.22339
cdm_top,synth_cells,28916
cdm_top,timed_endpoints,24032
cdm_top,wire_length_um,2.28461e+06
cdm_top_eco1,bench_lane_targets_per_chirp,8
cdm_top_eco1,bench_loop_cycles,15
cdm_top_eco1,bench_target_cycles,288
cdm_top_eco1,bench_targets_per_chirp,16
cdm_top_eco1,cell_area_um2,527680
cdm_top_eco1,core_area_um2,1.394e+07
cdm_top_eco1,die_area_um2,1.40041e+07
cdm_top_eco1,excepted_endpoints,10380
cdm_top_eco1,exceptions,14
cdm_top_eco1,hold_slack_ns,0.08999
cdm_top_eco1,max_delays_ns,27
cdm_top_eco1,period_ns,7.692
cdm_top_eco1,power_mw,269.366
cdm_top_eco1,setup_slack_ns,0.130788
cdm_top_eco1,synth_cells,27782
cdm_top_eco1,timed_endpoints,23641
cdm_top_eco1,wire_length_um,2.63923e+06
