name,figure,value
winkle_tm,bench_egress_counted_cycles,31547
winkle_tm,bench_egress_words_per_cycle,1
winkle_tm,bench_ingress_frame_cycles,8
winkle_tm,bench_stalled_egress_counted_cycles,7874
winkle_tm,bench_stalled_egress_words_per_cycle,0.99365
winkle_tm,cell_area_um2,1.07598e+06
winkle_tm,core_area_um2,3.71915e+06
winkle_tm,die_area_um2,3.80575e+06
winkle_tm,excepted_endpoints,7880
winkle_tm,exceptions,19
winkle_tm,hold_slack_ns,0.04548
winkle_tm,max_delays_ns,8.695
winkle_tm,period_ns,8.695
winkle_tm,power_mw,84.0839
winkle_tm,setup_slack_ns,0.484782
winkle_tm,synth_cells,45904
winkle_tm,timed_endpoints,48629
winkle_tm,wire_length_um,3.8854e+06
winkle_tm_fix,bench_egress_counted_cycles,31547
winkle_tm_fix,bench_egress_words_per_cycle,1
winkle_tm_fix,bench_ingress_frame_cycles,8
winkle_tm_fix,bench_stalled_egress_counted_cycles,7874
winkle_tm_fix,bench_stalled_egress_words_per_cycle,0.99365
winkle_tm_fix,cell_area_um2,1.07646e+06
winkle_tm_fix,core_area_um2,3.71915e+06
winkle_tm_fix,die_area_um2,3.80575e+06
winkle_tm_fix,excepted_endpoints,7882
winkle_tm_fix,exceptions,19
winkle_tm_fix,hold_slack_ns,0.045038
winkle_tm_fix,max_delays_ns,8.695
winkle_tm_fix,period_ns,8.695
winkle_tm_fix,power_mw,84.0917
winkle_tm_fix,setup_slack_ns,0.484268
winkle_tm_fix,synth_cells,45818
winkle_tm_fix,timed_endpoints,48630
winkle_tm_fix,wire_length_um,3.89295e+06
