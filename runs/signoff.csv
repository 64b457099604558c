name,figure,value
winkle_tm,bench_egress_counted_cycles,31547
winkle_tm,bench_egress_words_per_cycle,1
winkle_tm,bench_ingress_frame_cycles,8
winkle_tm,bench_stalled_egress_counted_cycles,7874
winkle_tm,bench_stalled_egress_words_per_cycle,0.99365
winkle_tm,cell_area_um2,1.05146e+06
winkle_tm,core_area_um2,3.71915e+06
winkle_tm,die_area_um2,3.80575e+06
winkle_tm,excepted_endpoints,7784
winkle_tm,exceptions,19
winkle_tm,hold_slack_ns,0.046907
winkle_tm,max_delays_ns,8.695
winkle_tm,period_ns,8.695
winkle_tm,power_mw,61.3677
winkle_tm,setup_slack_ns,0.602092
winkle_tm,synth_cells,45629
winkle_tm,timed_endpoints,49089
winkle_tm,wire_length_um,3.97302e+06
winkle_tm_130,bench_egress_counted_cycles,30873
winkle_tm_130,bench_egress_words_per_cycle,1
winkle_tm_130,bench_ingress_frame_cycles,8
winkle_tm_130,bench_stalled_egress_counted_cycles,7874
winkle_tm_130,bench_stalled_egress_words_per_cycle,0.99365
winkle_tm_130,cell_area_um2,1.05146e+06
winkle_tm_130,core_area_um2,3.71915e+06
winkle_tm_130,die_area_um2,3.80575e+06
winkle_tm_130,excepted_endpoints,7784
winkle_tm_130,exceptions,19
winkle_tm_130,hold_slack_ns,0.046907
winkle_tm_130,max_delays_ns,7.692
winkle_tm_130,period_ns,7.692
winkle_tm_130,power_mw,67.705
winkle_tm_130,setup_slack_ns,0.271773
winkle_tm_130,synth_cells,45629
winkle_tm_130,timed_endpoints,49089
winkle_tm_130,wire_length_um,3.97302e+06
