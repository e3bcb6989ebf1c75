name,figure,value
guillemot,bench_hypotheses_per_kcycle,332.3
guillemot,bench_power_window_end_ns,6.67692e+06
guillemot,bench_power_window_start_ns,6.63766e+06
guillemot,cell_area_um2,1.47513e+06
guillemot,core_area_um2,4.87314e+06
guillemot,die_area_um2,8.96404e+06
guillemot,excepted_endpoints,1096
guillemot,exceptions,20
guillemot,hold_slack_ns,0.026506
guillemot,max_delays_ns,36.948
guillemot,period_ns,8.474
guillemot,power_mw,107.291
guillemot,setup_slack_ns,0.043682
guillemot,synth_cells,65169
guillemot,timed_endpoints,82459
guillemot,wire_length_um,5.1083e+06
guillemot_eco,bench_hypotheses_per_kcycle,332.3
guillemot_eco,bench_power_window_end_ns,6.67692e+06
guillemot_eco,bench_power_window_start_ns,6.63766e+06
guillemot_eco,cell_area_um2,1.47513e+06
guillemot_eco,core_area_um2,4.87314e+06
guillemot_eco,die_area_um2,8.96404e+06
guillemot_eco,excepted_endpoints,1096
guillemot_eco,exceptions,20
guillemot_eco,hold_slack_ns,0.026483
guillemot_eco,max_delays_ns,36.948
guillemot_eco,period_ns,8.474
guillemot_eco,power_mw,107.291
guillemot_eco,setup_slack_ns,0.043683
guillemot_eco,synth_cells,65100
guillemot_eco,timed_endpoints,82459
guillemot_eco,wire_length_um,5.10851e+06
