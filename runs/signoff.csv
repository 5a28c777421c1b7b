name,figure,value
galangal_icp,bench_iteration_cycles,672
galangal_icp,bench_point_latency_cycles,16
galangal_icp,bench_pose_latency_cycles,160
galangal_icp,cell_area_um2,1.94301e+06
galangal_icp,core_area_um2,3.78112e+06
galangal_icp,die_area_um2,3.83439e+06
galangal_icp,excepted_endpoints,26066
galangal_icp,exceptions,12
galangal_icp,hold_slack_ns,0.097167
galangal_icp,max_delays_ns,17
galangal_icp,period_ns,7.81
galangal_icp,power_mw,75.113
galangal_icp,setup_slack_ns,0.878876
galangal_icp,synth_cells,113396
galangal_icp,timed_endpoints,76552
galangal_icp,wire_length_um,6.53329e+06
galangal_icp_140-base,excepted_endpoints,26066
galangal_icp_140-base,exceptions,12
galangal_icp_140-base,hold_slack_ns,0.097167
galangal_icp_140-base,max_delays_ns,23.33
galangal_icp_140-base,period_ns,7.14
galangal_icp_140-base,power_mw,81.3002
galangal_icp_140-base,setup_slack_ns,0.208876
galangal_icp_140-base,timed_endpoints,76552
galangal_icp_140-eco1,bench_iteration_cycles,672
galangal_icp_140-eco1,bench_point_latency_cycles,16
galangal_icp_140-eco1,bench_pose_latency_cycles,160
galangal_icp_140-eco1,cell_area_um2,1.94301e+06
galangal_icp_140-eco1,core_area_um2,3.78112e+06
galangal_icp_140-eco1,die_area_um2,3.83439e+06
galangal_icp_140-eco1,excepted_endpoints,26072
galangal_icp_140-eco1,exceptions,12
galangal_icp_140-eco1,hold_slack_ns,0.097167
galangal_icp_140-eco1,max_delays_ns,23.33
galangal_icp_140-eco1,period_ns,7.14
galangal_icp_140-eco1,power_mw,81.3051
galangal_icp_140-eco1,setup_slack_ns,0.208878
galangal_icp_140-eco1,synth_cells,114380
galangal_icp_140-eco1,timed_endpoints,76570
galangal_icp_140-eco1,wire_length_um,6.53898e+06
galangal_icp_eco1,bench_iteration_cycles,672
galangal_icp_eco1,bench_point_latency_cycles,16
galangal_icp_eco1,bench_pose_latency_cycles,160
galangal_icp_eco1,cell_area_um2,1.94301e+06
galangal_icp_eco1,core_area_um2,3.78112e+06
galangal_icp_eco1,die_area_um2,3.83439e+06
galangal_icp_eco1,excepted_endpoints,26072
galangal_icp_eco1,exceptions,12
galangal_icp_eco1,hold_slack_ns,0.097167
galangal_icp_eco1,max_delays_ns,17
galangal_icp_eco1,period_ns,7.81
galangal_icp_eco1,power_mw,75.1177
galangal_icp_eco1,setup_slack_ns,0.878878
galangal_icp_eco1,synth_cells,114380
galangal_icp_eco1,timed_endpoints,76570
galangal_icp_eco1,wire_length_um,6.53898e+06
