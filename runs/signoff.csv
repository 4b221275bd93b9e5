name,figure,value
cdm_rx,bench_lane_targets_per_chirp,8
cdm_rx,bench_loop_cycles,13
cdm_rx,bench_target_cycles,288
cdm_rx,bench_targets_per_chirp,16
cdm_rx,cell_area_um2,873933
cdm_rx,core_area_um2,1.73542e+06
cdm_rx,die_area_um2,1.75822e+06
cdm_rx,excepted_endpoints,0
cdm_rx,exceptions,2
cdm_rx,hold_slack_ns,0.115813
cdm_rx,period_ns,7.692
cdm_rx,power_mw,61.9059
cdm_rx,setup_slack_ns,0.202251
cdm_rx,synth_cells,37229
cdm_rx,timed_endpoints,49416
cdm_rx,wire_length_um,1.9696e+06
