name,figure,value
curassow_pdm,bench_cycles,3997
curassow_pdm,bench_matrix_latency_cycles,140
curassow_pdm,bench_sample_latency_cycles,655
curassow_pdm,bench_throughput_samples_per_cycle,4
curassow_pdm,cell_area_um2,6597.03
curassow_pdm,core_area_um2,26467.9
curassow_pdm,die_area_um2,27923.6
curassow_pdm,excepted_endpoints,1506
curassow_pdm,exceptions,12
curassow_pdm,hold_slack_ns,0.010514
curassow_pdm,max_delays_ns,15.889
curassow_pdm,period_ns,0.889
curassow_pdm,power_mw,57.1472
curassow_pdm,setup_slack_ns,0.01889
curassow_pdm,synth_cells,40071
curassow_pdm,timed_endpoints,26949
curassow_pdm,wire_length_um,296097
