name,figure,value
jxl_rf,bench_latency_slack_cycles,14
jxl_rf,bench_mpixel_per_s,265.15
jxl_rf,cell_area_um2,15547.7
jxl_rf,core_area_um2,40714.1
jxl_rf,die_area_um2,42523.7
jxl_rf,excepted_endpoints,23713
jxl_rf,exceptions,19
jxl_rf,hold_slack_ns,0.008737
jxl_rf,max_delays_ns,10.943
jxl_rf,period_ns,0.943
jxl_rf,power_mw,80.1019
jxl_rf,setup_slack_ns,0.005512
jxl_rf,synth_cells,110805
jxl_rf,timed_endpoints,58588
jxl_rf,wire_length_um,641447
jxl_rf_fast,bench_latency_slack_cycles,14
jxl_rf_fast,bench_mpixel_per_s,287.4
jxl_rf_fast,cell_area_um2,15712.2
jxl_rf_fast,core_area_um2,40714.1
jxl_rf_fast,die_area_um2,42523.7
jxl_rf_fast,excepted_endpoints,23685
jxl_rf_fast,exceptions,19
jxl_rf_fast,hold_slack_ns,0.00993
jxl_rf_fast,max_delays_ns,10.87
jxl_rf_fast,period_ns,0.87
jxl_rf_fast,power_mw,86.195
jxl_rf_fast,setup_slack_ns,0.004264
jxl_rf_fast,synth_cells,109527
jxl_rf_fast,timed_endpoints,58538
jxl_rf_fast,wire_length_um,729756
