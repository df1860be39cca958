name,figure,value
dpd,bench_dpd_latency_cycles,10
dpd,bench_dpd_samples_per_cycle,1
dpd,bench_lms_cycles_per_sample,5.017
dpd,bench_loop_end_ns,1.02609e+06
dpd,bench_loop_start_ns,48238
dpd,cell_area_um2,678986
dpd,core_area_um2,6.36017e+06
dpd,die_area_um2,6.4695e+06
dpd,excepted_endpoints,258
dpd,exceptions,16
dpd,hold_slack_ns,0.110792
dpd,max_delays_ns,11.111
dpd,period_ns,11.111
dpd,power_mw,145.693
dpd,setup_slack_ns,0.328381
dpd,synth_cells,44680
dpd,timed_endpoints,30168
dpd,wire_length_um,6.70629e+06
dpd_eco,bench_dpd_latency_cycles,10
dpd_eco,bench_dpd_samples_per_cycle,1
dpd_eco,bench_lms_cycles_per_sample,5.017
dpd_eco,bench_loop_end_ns,1.00339e+06
dpd_eco,bench_loop_start_ns,48238
dpd_eco,cell_area_um2,634997
dpd_eco,core_area_um2,6.36017e+06
dpd_eco,die_area_um2,6.4695e+06
dpd_eco,excepted_endpoints,308
dpd_eco,exceptions,16
dpd_eco,hold_slack_ns,0.030464
dpd_eco,max_delays_ns,11.111
dpd_eco,period_ns,11.111
dpd_eco,power_mw,145.484
dpd_eco,setup_slack_ns,0.280437
dpd_eco,synth_cells,44449
dpd_eco,timed_endpoints,30189
dpd_eco,wire_length_um,6.5029e+06
