name,figure,value
focus_est,bench_patch_latency_cycles,44.79
focus_est,bench_pixels_per_cycle,4
focus_est,cell_area_um2,780147
focus_est,core_area_um2,2.3696e+06
focus_est,die_area_um2,2.43693e+06
focus_est,excepted_endpoints,1610
focus_est,exceptions,7
focus_est,hold_slack_ns,0.110398
focus_est,max_delays_ns,47.299
focus_est,period_ns,7.299
focus_est,power_mw,99.9141
focus_est,setup_slack_ns,0.429982
focus_est,synth_cells,41700
focus_est,timed_endpoints,24344
focus_est,wire_length_um,2.93061e+06
focus_est_fast,bench_patch_latency_cycles,45.64
focus_est_fast,bench_pixels_per_cycle,4
focus_est_fast,cell_area_um2,777632
focus_est_fast,core_area_um2,2.3696e+06
focus_est_fast,die_area_um2,2.43693e+06
focus_est_fast,excepted_endpoints,1610
focus_est_fast,exceptions,7
focus_est_fast,hold_slack_ns,0.131471
focus_est_fast,max_delays_ns,46.666
focus_est_fast,period_ns,6.666
focus_est_fast,power_mw,109.714
focus_est_fast,setup_slack_ns,0.314595
focus_est_fast,synth_cells,41938
focus_est_fast,timed_endpoints,24344
focus_est_fast,wire_length_um,2.81677e+06
focus_est_lp,bench_patch_latency_cycles,44.79
focus_est_lp,bench_pixels_per_cycle,4
focus_est_lp,cell_area_um2,791750
focus_est_lp,core_area_um2,2.3696e+06
focus_est_lp,die_area_um2,2.43693e+06
focus_est_lp,excepted_endpoints,1620
focus_est_lp,exceptions,7
focus_est_lp,hold_slack_ns,0.131664
focus_est_lp,max_delays_ns,47.299
focus_est_lp,period_ns,7.299
focus_est_lp,power_mw,72.6298
focus_est_lp,setup_slack_ns,0.319247
focus_est_lp,synth_cells,41369
focus_est_lp,timed_endpoints,24809
focus_est_lp,wire_length_um,2.88553e+06
focus_est_narrow,bench_patch_latency_cycles,44.79
focus_est_narrow,bench_pixels_per_cycle,4
focus_est_narrow,cell_area_um2,790677
focus_est_narrow,core_area_um2,2.19546e+06
focus_est_narrow,die_area_um2,2.26077e+06
focus_est_narrow,excepted_endpoints,1610
focus_est_narrow,exceptions,7
focus_est_narrow,hold_slack_ns,0.13485
focus_est_narrow,max_delays_ns,47.299
focus_est_narrow,period_ns,7.299
focus_est_narrow,power_mw,101.152
focus_est_narrow,setup_slack_ns,0.367348
focus_est_narrow,synth_cells,41700
focus_est_narrow,timed_endpoints,24344
focus_est_narrow,wire_length_um,3.41186e+06
focus_est_narrow_eco,bench_patch_latency_cycles,44.79
focus_est_narrow_eco,bench_pixels_per_cycle,4
focus_est_narrow_eco,cell_area_um2,790677
focus_est_narrow_eco,core_area_um2,2.19546e+06
focus_est_narrow_eco,die_area_um2,2.26077e+06
focus_est_narrow_eco,excepted_endpoints,1616
focus_est_narrow_eco,exceptions,7
focus_est_narrow_eco,hold_slack_ns,0.134188
focus_est_narrow_eco,max_delays_ns,47.299
focus_est_narrow_eco,period_ns,7.299
focus_est_narrow_eco,power_mw,101.19
focus_est_narrow_eco,setup_slack_ns,0.201421
focus_est_narrow_eco,synth_cells,41587
focus_est_narrow_eco,timed_endpoints,24362
focus_est_narrow_eco,wire_length_um,3.42835e+06
focus_est_narrow_lp,bench_patch_latency_cycles,44.79
focus_est_narrow_lp,bench_pixels_per_cycle,4
focus_est_narrow_lp,cell_area_um2,816313
focus_est_narrow_lp,core_area_um2,2.19546e+06
focus_est_narrow_lp,die_area_um2,2.26077e+06
focus_est_narrow_lp,excepted_endpoints,1626
focus_est_narrow_lp,exceptions,7
focus_est_narrow_lp,hold_slack_ns,0.108828
focus_est_narrow_lp,max_delays_ns,47.299
focus_est_narrow_lp,period_ns,7.299
focus_est_narrow_lp,power_mw,75.0053
focus_est_narrow_lp,setup_slack_ns,0.097153
focus_est_narrow_lp,synth_cells,40742
focus_est_narrow_lp,timed_endpoints,24873
focus_est_narrow_lp,wire_length_um,3.0458e+06
