name,figure,value
curassow_pdm,bench_cycles,3997
curassow_pdm,bench_matrix_latency_cycles,140
curassow_pdm,bench_sample_latency_cycles,655
curassow_pdm,bench_throughput_samples_per_cycle,4
curassow_pdm,cell_area_um2,6487.4
curassow_pdm,core_area_um2,26467.9
curassow_pdm,die_area_um2,27923.6
curassow_pdm,excepted_endpoints,1376
curassow_pdm,exceptions,12
curassow_pdm,hold_slack_ns,0.010522
curassow_pdm,max_delays_ns,15.889
curassow_pdm,period_ns,0.889
curassow_pdm,power_mw,57.0444
curassow_pdm,setup_slack_ns,0.019075
curassow_pdm,synth_cells,40492
curassow_pdm,timed_endpoints,26788
curassow_pdm,wire_length_um,291120
curassow_pdm-1.1,bench_cycles,3997
curassow_pdm-1.1,bench_matrix_latency_cycles,140
curassow_pdm-1.1,bench_sample_latency_cycles,655
curassow_pdm-1.1,bench_throughput_samples_per_cycle,4
curassow_pdm-1.1,cell_area_um2,6597.03
curassow_pdm-1.1,core_area_um2,26467.9
curassow_pdm-1.1,die_area_um2,27923.6
curassow_pdm-1.1,excepted_endpoints,1506
curassow_pdm-1.1,exceptions,12
curassow_pdm-1.1,hold_slack_ns,0.010514
curassow_pdm-1.1,max_delays_ns,15.889
curassow_pdm-1.1,period_ns,0.889
curassow_pdm-1.1,power_mw,57.1472
curassow_pdm-1.1,setup_slack_ns,0.01889
curassow_pdm-1.1,synth_cells,40071
curassow_pdm-1.1,timed_endpoints,26949
curassow_pdm-1.1,wire_length_um,296097
curassow_pdm-1.2,bench_cycles,3997
curassow_pdm-1.2,bench_matrix_latency_cycles,140
curassow_pdm-1.2,bench_sample_latency_cycles,655
curassow_pdm-1.2,bench_throughput_samples_per_cycle,4
curassow_pdm-1.2,cell_area_um2,6597.03
curassow_pdm-1.2,core_area_um2,26467.9
curassow_pdm-1.2,die_area_um2,27923.6
curassow_pdm-1.2,excepted_endpoints,1510
curassow_pdm-1.2,exceptions,12
curassow_pdm-1.2,hold_slack_ns,0.010519
curassow_pdm-1.2,max_delays_ns,15.889
curassow_pdm-1.2,period_ns,0.889
curassow_pdm-1.2,power_mw,57.1492
curassow_pdm-1.2,setup_slack_ns,0.01889
curassow_pdm-1.2,synth_cells,40244
curassow_pdm-1.2,timed_endpoints,26953
curassow_pdm-1.2,wire_length_um,296390
curassow_pdm-2.0,bench_cycles,3997
curassow_pdm-2.0,bench_matrix_latency_cycles,140
curassow_pdm-2.0,bench_sample_latency_cycles,655
curassow_pdm-2.0,bench_throughput_samples_per_cycle,4
curassow_pdm-2.0,cell_area_um2,6629.32
curassow_pdm-2.0,core_area_um2,26467.9
curassow_pdm-2.0,die_area_um2,27923.6
curassow_pdm-2.0,excepted_endpoints,1508
curassow_pdm-2.0,exceptions,12
curassow_pdm-2.0,hold_slack_ns,0.011975
curassow_pdm-2.0,max_delays_ns,15.889
curassow_pdm-2.0,period_ns,0.889
curassow_pdm-2.0,power_mw,44.321
curassow_pdm-2.0,setup_slack_ns,0.019463
curassow_pdm-2.0,synth_cells,40897
curassow_pdm-2.0,timed_endpoints,26904
curassow_pdm-2.0,wire_length_um,297449
curassow_pdm-3.0,bench_cycles,4010
curassow_pdm-3.0,bench_matrix_latency_cycles,140
curassow_pdm-3.0,bench_sample_latency_cycles,655
curassow_pdm-3.0,bench_throughput_samples_per_cycle,4
curassow_pdm-3.0,cell_area_um2,6624.53
curassow_pdm-3.0,core_area_um2,26467.9
curassow_pdm-3.0,die_area_um2,27923.6
curassow_pdm-3.0,excepted_endpoints,1508
curassow_pdm-3.0,exceptions,12
curassow_pdm-3.0,hold_slack_ns,0.008109
curassow_pdm-3.0,max_delays_ns,15.8
curassow_pdm-3.0,period_ns,0.8
curassow_pdm-3.0,power_mw,48.5091
curassow_pdm-3.0,setup_slack_ns,0.015223
curassow_pdm-3.0,synth_cells,39887
curassow_pdm-3.0,timed_endpoints,26920
curassow_pdm-3.0,wire_length_um,289665
curassow_pdm-4.0,bench_cycles,3997
curassow_pdm-4.0,bench_matrix_latency_cycles,140
curassow_pdm-4.0,bench_sample_latency_cycles,655
curassow_pdm-4.0,bench_throughput_samples_per_cycle,4
curassow_pdm-4.0,cell_area_um2,6605.94
curassow_pdm-4.0,core_area_um2,26467.9
curassow_pdm-4.0,die_area_um2,27923.6
curassow_pdm-4.0,excepted_endpoints,1508
curassow_pdm-4.0,exceptions,12
curassow_pdm-4.0,hold_slack_ns,0.009359
curassow_pdm-4.0,max_delays_ns,15.889
curassow_pdm-4.0,period_ns,0.889
curassow_pdm-4.0,power_mw,40.7297
curassow_pdm-4.0,setup_slack_ns,0.017957
curassow_pdm-4.0,synth_cells,40799
curassow_pdm-4.0,timed_endpoints,26448
curassow_pdm-4.0,wire_length_um,283580
curassow_pdm-5.0,bench_cycles,3997
curassow_pdm-5.0,bench_matrix_latency_cycles,140
curassow_pdm-5.0,bench_sample_latency_cycles,655
curassow_pdm-5.0,bench_throughput_samples_per_cycle,4
curassow_pdm-5.0,cell_area_um2,6402.81
curassow_pdm-5.0,core_area_um2,23136.7
curassow_pdm-5.0,die_area_um2,24499.1
curassow_pdm-5.0,excepted_endpoints,1508
curassow_pdm-5.0,exceptions,12
curassow_pdm-5.0,hold_slack_ns,0.006238
curassow_pdm-5.0,max_delays_ns,15.889
curassow_pdm-5.0,period_ns,0.889
curassow_pdm-5.0,power_mw,39.8611
curassow_pdm-5.0,setup_slack_ns,0.018732
curassow_pdm-5.0,synth_cells,39695
curassow_pdm-5.0,timed_endpoints,26010
curassow_pdm-5.0,wire_length_um,289205
curassow_pdm-6.0,bench_cycles,3997
curassow_pdm-6.0,bench_matrix_latency_cycles,140
curassow_pdm-6.0,bench_sample_latency_cycles,655
curassow_pdm-6.0,bench_throughput_samples_per_cycle,4
curassow_pdm-6.0,cell_area_um2,6392.83
curassow_pdm-6.0,core_area_um2,23136.7
curassow_pdm-6.0,die_area_um2,24499.1
curassow_pdm-6.0,excepted_endpoints,1508
curassow_pdm-6.0,exceptions,12
curassow_pdm-6.0,hold_slack_ns,0.006021
curassow_pdm-6.0,max_delays_ns,15.889
curassow_pdm-6.0,period_ns,0.889
curassow_pdm-6.0,power_mw,39.6989
curassow_pdm-6.0,setup_slack_ns,0.019865
curassow_pdm-6.0,synth_cells,39648
curassow_pdm-6.0,timed_endpoints,26006
curassow_pdm-6.0,wire_length_um,271860
