name,figure,value
leucite_sfu,bench_frame_cycles,8
leucite_sfu,bench_latency_cycles,31
leucite_sfu,bench_sustained_end_ns,246598
leucite_sfu,bench_sustained_start_ns,236583
leucite_sfu,cell_area_um2,1.7543e+06
leucite_sfu,core_area_um2,4.34299e+06
leucite_sfu,die_area_um2,4.53117e+06
leucite_sfu,excepted_endpoints,12178
leucite_sfu,exceptions,14
leucite_sfu,hold_slack_ns,0.069335
leucite_sfu,max_delays_ns,8.51
leucite_sfu,period_ns,8.51
leucite_sfu,power_mw,131.334
leucite_sfu,setup_slack_ns,0.976028
leucite_sfu,synth_cells,82777
leucite_sfu,timed_endpoints,66806
leucite_sfu,wire_length_um,7.59422e+06
leucite_sfu_140,bench_frame_cycles,8
leucite_sfu_140,bench_latency_cycles,31
leucite_sfu_140,bench_sustained_end_ns,235302
leucite_sfu_140,bench_sustained_start_ns,226899
leucite_sfu_140,cell_area_um2,1.7543e+06
leucite_sfu_140,core_area_um2,4.34299e+06
leucite_sfu_140,die_area_um2,4.53117e+06
leucite_sfu_140,excepted_endpoints,12178
leucite_sfu_140,exceptions,14
leucite_sfu_140,hold_slack_ns,0.069335
leucite_sfu_140,max_delays_ns,7.14
leucite_sfu_140,period_ns,7.14
leucite_sfu_140,power_mw,156.45
leucite_sfu_140,setup_slack_ns,0.21486
leucite_sfu_140,synth_cells,82777
leucite_sfu_140,timed_endpoints,66806
leucite_sfu_140,wire_length_um,7.59422e+06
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
leucite_sfu_x4,bench_frame_cycles,4
leucite_sfu_x4,bench_latency_cycles,27
leucite_sfu_x4,bench_sustained_end_ns,588096
leucite_sfu_x4,bench_sustained_start_ns,583187
leucite_sfu_x4,cell_area_um2,2.69145e+06
leucite_sfu_x4,core_area_um2,7.21233e+06
leucite_sfu_x4,die_area_um2,7.45418e+06
leucite_sfu_x4,excepted_endpoints,14101
leucite_sfu_x4,exceptions,14
leucite_sfu_x4,hold_slack_ns,0.109813
leucite_sfu_x4,max_delays_ns,8.51
leucite_sfu_x4,period_ns,8.51
leucite_sfu_x4,power_mw,252.04
leucite_sfu_x4,setup_slack_ns,0.665402
leucite_sfu_x4,synth_cells,139880
leucite_sfu_x4,timed_endpoints,92898
leucite_sfu_x4,wire_length_um,1.31538e+07
