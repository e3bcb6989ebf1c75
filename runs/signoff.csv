name,figure,value
guillemot,bench_hypotheses_per_kcycle,332.3
guillemot,bench_power_window_end_ns,6.67692e+06
guillemot,bench_power_window_start_ns,6.63766e+06
guillemot,cell_area_um2,1.47493e+06
guillemot,core_area_um2,4.87314e+06
guillemot,die_area_um2,8.96404e+06
guillemot,excepted_endpoints,1088
guillemot,exceptions,20
guillemot,hold_slack_ns,0.050326
guillemot,max_delays_ns,36.948
guillemot,period_ns,8.474
guillemot,power_mw,95.7049
guillemot,setup_slack_ns,0.057915
guillemot,synth_cells,65314
guillemot,timed_endpoints,82413
guillemot,wire_length_um,5.08163e+06
