name,figure,value
demod,bench_lane_msymps,62.5
demod,bench_workload_msymps,55.57
demod,cell_area_um2,3045.73
demod,core_area_um2,5349.58
demod,die_area_um2,39424.3
demod,excepted_endpoints,36
demod,exceptions,10
demod,hold_slack_ns,0.010709
demod,max_delays_ns,13.962
demod,period_ns,1
demod,power_mw,64.1703
demod,setup_slack_ns,0.055894
demod,synth_cells,11740
demod,timed_endpoints,34444
demod,wire_length_um,185768
demod_eco,bench_lane_msymps,62.5
demod_eco,bench_workload_msymps,55.57
demod_eco,cell_area_um2,3657.15
demod_eco,core_area_um2,6247.24
demod_eco,die_area_um2,41887.8
demod_eco,excepted_endpoints,36
demod_eco,exceptions,10
demod_eco,hold_slack_ns,0.013722
demod_eco,max_delays_ns,13.962
demod_eco,period_ns,1
demod_eco,power_mw,85.0716
demod_eco,setup_slack_ns,0.061271
demod_eco,synth_cells,19441
demod_eco,timed_endpoints,33633
demod_eco,wire_length_um,193878
demod_eco_ctrl_written,bench_lane_msymps,62.5
demod_eco_ctrl_written,bench_workload_msymps,55.57
demod_eco_ctrl_written,cell_area_um2,3042.35
demod_eco_ctrl_written,core_area_um2,5349.58
demod_eco_ctrl_written,die_area_um2,39424.3
demod_eco_ctrl_written,excepted_endpoints,36
demod_eco_ctrl_written,exceptions,10
demod_eco_ctrl_written,hold_slack_ns,0.010429
demod_eco_ctrl_written,max_delays_ns,13.962
demod_eco_ctrl_written,period_ns,1
demod_eco_ctrl_written,power_mw,64.0631
demod_eco_ctrl_written,setup_slack_ns,0.117527
demod_eco_ctrl_written,synth_cells,11125
demod_eco_ctrl_written,timed_endpoints,34380
demod_eco_ctrl_written,wire_length_um,186364
demod_eco_lost_lock,bench_lane_msymps,62.5
demod_eco_lost_lock,bench_workload_msymps,55.57
demod_eco_lost_lock,cell_area_um2,3042.35
demod_eco_lost_lock,core_area_um2,5349.58
demod_eco_lost_lock,die_area_um2,39424.3
demod_eco_lost_lock,excepted_endpoints,36
demod_eco_lost_lock,exceptions,10
demod_eco_lost_lock,hold_slack_ns,0.010347
demod_eco_lost_lock,max_delays_ns,13.962
demod_eco_lost_lock,period_ns,1
demod_eco_lost_lock,power_mw,64.063
demod_eco_lost_lock,setup_slack_ns,0.119877
demod_eco_lost_lock,synth_cells,11119
demod_eco_lost_lock,timed_endpoints,34377
demod_eco_lost_lock,wire_length_um,186110
demod_lane,bench_lane_msymps,62.5
demod_lane,bench_workload_msymps,55.57
demod_lane,cell_area_um2,6931.54
demod_lane,core_area_um2,15446.9
demod_lane,die_area_um2,15989.9
demod_lane,excepted_endpoints,0
demod_lane,exceptions,4
demod_lane,hold_slack_ns,0.008884
demod_lane,period_ns,1
demod_lane,power_mw,30.4125
demod_lane,setup_slack_ns,0.045816
demod_lane,synth_cells,40197
demod_lane,timed_endpoints,32702
demod_lane,wire_length_um,242011
demod_lane_eco,bench_lane_msymps,62.5
demod_lane_eco,bench_workload_msymps,55.57
demod_lane_eco,cell_area_um2,7454.93
demod_lane_eco,core_area_um2,16184
demod_lane_eco,die_area_um2,16740.2
demod_lane_eco,excepted_endpoints,0
demod_lane_eco,exceptions,4
demod_lane_eco,hold_slack_ns,0.011912
demod_lane_eco,period_ns,1
demod_lane_eco,power_mw,37.7665
demod_lane_eco,setup_slack_ns,0.042418
demod_lane_eco,synth_cells,45923
demod_lane_eco,timed_endpoints,32190
demod_lane_eco,wire_length_um,265233
demod_lane_eco_lane_ran,bench_lane_msymps,62.5
demod_lane_eco_lane_ran,bench_workload_msymps,55.57
demod_lane_eco_lane_ran,cell_area_um2,6924.29
demod_lane_eco_lane_ran,core_area_um2,15446.9
demod_lane_eco_lane_ran,die_area_um2,15989.9
demod_lane_eco_lane_ran,excepted_endpoints,0
demod_lane_eco_lane_ran,exceptions,4
demod_lane_eco_lane_ran,hold_slack_ns,0.010268
demod_lane_eco_lane_ran,period_ns,1
demod_lane_eco_lane_ran,power_mw,30.2926
demod_lane_eco_lane_ran,setup_slack_ns,0.04505
demod_lane_eco_lane_ran,synth_cells,40392
demod_lane_eco_lane_ran,timed_endpoints,32534
demod_lane_eco_lane_ran,wire_length_um,246127
demod_lane_eco_lost_lock,bench_lane_msymps,62.5
demod_lane_eco_lost_lock,bench_workload_msymps,55.57
demod_lane_eco_lost_lock,cell_area_um2,6956.21
demod_lane_eco_lost_lock,core_area_um2,15446.9
demod_lane_eco_lost_lock,die_area_um2,15989.9
demod_lane_eco_lost_lock,excepted_endpoints,0
demod_lane_eco_lost_lock,exceptions,4
demod_lane_eco_lost_lock,hold_slack_ns,0.010265
demod_lane_eco_lost_lock,period_ns,1
demod_lane_eco_lost_lock,power_mw,30.3162
demod_lane_eco_lost_lock,setup_slack_ns,0.040745
demod_lane_eco_lost_lock,synth_cells,40687
demod_lane_eco_lost_lock,timed_endpoints,32570
demod_lane_eco_lost_lock,wire_length_um,250984
demod_lane_eco_status_format,bench_lane_msymps,62.5
demod_lane_eco_status_format,bench_workload_msymps,55.57
demod_lane_eco_status_format,cell_area_um2,6924.29
demod_lane_eco_status_format,core_area_um2,15446.9
demod_lane_eco_status_format,die_area_um2,15989.9
demod_lane_eco_status_format,excepted_endpoints,0
demod_lane_eco_status_format,exceptions,4
demod_lane_eco_status_format,hold_slack_ns,0.010268
demod_lane_eco_status_format,period_ns,1
demod_lane_eco_status_format,power_mw,30.2926
demod_lane_eco_status_format,setup_slack_ns,0.045051
demod_lane_eco_status_format,synth_cells,40793
demod_lane_eco_status_format,timed_endpoints,32532
demod_lane_eco_status_format,wire_length_um,246061
