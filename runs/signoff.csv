name,figure,value
adair_dpd,bench_act_latency_cycles,15
adair_dpd,bench_act_samples_per_kcycle,1000
adair_dpd,bench_corr_cycles_per_sample,18
adair_dpd,cell_area_um2,13559
adair_dpd,core_area_um2,61598.2
adair_dpd,die_area_um2,63896
adair_dpd,excepted_endpoints,20
adair_dpd,exceptions,5
adair_dpd,hold_slack_ns,0.00916
adair_dpd,max_delays_ns,0.678168
adair_dpd,period_ns,0.678168
adair_dpd,power_mw,160.191
adair_dpd,setup_slack_ns,0.040045
adair_dpd,synth_cells,82569
adair_dpd,timed_endpoints,57012
adair_dpd,wire_length_um,901771
adair_dpd_taps4,bench_act_latency_cycles,15
adair_dpd_taps4,bench_act_samples_per_kcycle,1000
adair_dpd_taps4,bench_corr_cycles_per_sample,23
adair_dpd_taps4,cell_area_um2,15778.5
adair_dpd_taps4,core_area_um2,66034.7
adair_dpd_taps4,die_area_um2,68413
adair_dpd_taps4,excepted_endpoints,20
adair_dpd_taps4,exceptions,5
adair_dpd_taps4,hold_slack_ns,0.007271
adair_dpd_taps4,max_delays_ns,0.678168
adair_dpd_taps4,period_ns,0.678168
adair_dpd_taps4,power_mw,170.645
adair_dpd_taps4,setup_slack_ns,0.027789
adair_dpd_taps4,synth_cells,98267
adair_dpd_taps4,timed_endpoints,65175
adair_dpd_taps4,wire_length_um,1.00629e+06
