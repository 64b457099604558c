name,figure,value
winkle_tm,bench_egress_counted_cycles,31547
winkle_tm,bench_egress_words_per_cycle,1
winkle_tm,bench_ingress_frame_cycles,8
winkle_tm,bench_stalled_egress_counted_cycles,7874
winkle_tm,bench_stalled_egress_words_per_cycle,0.99365
winkle_tm,cell_area_um2,1.01967e+06
winkle_tm,core_area_um2,3.71915e+06
winkle_tm,die_area_um2,3.80575e+06
winkle_tm,excepted_endpoints,7922
winkle_tm,exceptions,19
winkle_tm,hold_slack_ns,0.046083
winkle_tm,max_delays_ns,8.695
winkle_tm,period_ns,8.695
winkle_tm,power_mw,57.4336
winkle_tm,setup_slack_ns,0.456139
winkle_tm,synth_cells,45818
winkle_tm,timed_endpoints,48684
winkle_tm,wire_length_um,3.80153e+06
