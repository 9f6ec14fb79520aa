name,figure,value
leucite_sfu,bench_frame_cycles,8
leucite_sfu,bench_latency_cycles,31
leucite_sfu,cell_area_um2,1.74032e+06
leucite_sfu,core_area_um2,4.34299e+06
leucite_sfu,die_area_um2,4.53117e+06
leucite_sfu,excepted_endpoints,12186
leucite_sfu,exceptions,14
leucite_sfu,hold_slack_ns,0.072521
leucite_sfu,max_delays_ns,8.51
leucite_sfu,period_ns,8.51
leucite_sfu,power_mw,29.4863
leucite_sfu,setup_slack_ns,0.631484
leucite_sfu,synth_cells,81805
leucite_sfu,timed_endpoints,66821
leucite_sfu,wire_length_um,7.67426e+06
leucite_sfu_eco,bench_frame_cycles,8
leucite_sfu_eco,bench_latency_cycles,31
leucite_sfu_eco,cell_area_um2,1.71678e+06
leucite_sfu_eco,core_area_um2,4.34299e+06
leucite_sfu_eco,die_area_um2,4.53117e+06
leucite_sfu_eco,excepted_endpoints,12192
leucite_sfu_eco,exceptions,14
leucite_sfu_eco,hold_slack_ns,0.016677
leucite_sfu_eco,max_delays_ns,8.51
leucite_sfu_eco,period_ns,8.51
leucite_sfu_eco,power_mw,29.1863
leucite_sfu_eco,setup_slack_ns,0.278948
leucite_sfu_eco,synth_cells,82051
leucite_sfu_eco,timed_endpoints,66824
leucite_sfu_eco,wire_length_um,7.33168e+06
