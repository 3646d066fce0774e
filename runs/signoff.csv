name,figure,value
tce_source,bench_compressor_words_per_cycle,1
tce_source,bench_literal_latency_cycles,11
tce_source,bench_workload_end_ns,2503
tce_source,cell_area_um2,3363.74
tce_source,core_area_um2,4837.47
tce_source,die_area_um2,5142.6
tce_source,excepted_endpoints,176
tce_source,exceptions,19
tce_source,hold_slack_ns,0.007585
tce_source,max_delays_ns,0.6
tce_source,period_ns,0.938086
tce_source,power_mw,5.47526
tce_source,setup_slack_ns,0.012532
tce_source,synth_cells,17634
tce_source,timed_endpoints,29814
tce_source,wire_length_um,125173
tce_source_eco,bench_compression_ratio,4.691
tce_source_eco,bench_compressor_words_per_cycle,1
tce_source_eco,bench_literal_latency_cycles,11
tce_source_eco,cell_area_um2,3304.57
tce_source_eco,core_area_um2,4837.47
tce_source_eco,die_area_um2,5142.6
tce_source_eco,excepted_endpoints,176
tce_source_eco,exceptions,19
tce_source_eco,hold_slack_ns,0.004329
tce_source_eco,max_delays_ns,0.6
tce_source_eco,period_ns,0.938086
tce_source_eco,power_mw,4.56961
tce_source_eco,setup_slack_ns,0.059716
tce_source_eco,synth_cells,17321
tce_source_eco,timed_endpoints,29433
tce_source_eco,wire_length_um,121596
tce_source_metal,bench_compression_ratio,4.691
tce_source_metal,bench_compressor_words_per_cycle,1
tce_source_metal,bench_literal_latency_cycles,11
tce_source_metal,cell_area_um2,3326.22
tce_source_metal,core_area_um2,4837.47
tce_source_metal,die_area_um2,5142.6
tce_source_metal,excepted_endpoints,176
tce_source_metal,exceptions,19
tce_source_metal,hold_slack_ns,0.004476
tce_source_metal,max_delays_ns,0.6
tce_source_metal,period_ns,0.938086
tce_source_metal,power_mw,4.5723
tce_source_metal,setup_slack_ns,0.059804
tce_source_metal,synth_cells,17327
tce_source_metal,timed_endpoints,29439
tce_source_metal,wire_length_um,121832
tce_source_spares,bench_compressor_words_per_cycle,1
tce_source_spares,bench_literal_latency_cycles,11
tce_source_spares,bench_workload_end_ns,2503
tce_source_spares,cell_area_um2,3385.39
tce_source_spares,core_area_um2,4837.47
tce_source_spares,die_area_um2,5142.6
tce_source_spares,excepted_endpoints,176
tce_source_spares,exceptions,19
tce_source_spares,hold_slack_ns,0.007573
tce_source_spares,max_delays_ns,0.6
tce_source_spares,period_ns,0.938086
tce_source_spares,power_mw,5.47556
tce_source_spares,setup_slack_ns,0.012453
tce_source_spares,synth_cells,17634
tce_source_spares,timed_endpoints,29814
tce_source_spares,wire_length_um,125309
tce_top,bench_compression_ratio,4.691
tce_top,bench_compressor_words_per_cycle,1
tce_top,bench_literal_latency_cycles,11
tce_top,bench_workload_end_ns,2503
tce_top,cell_area_um2,3280.33
tce_top,core_area_um2,54287.3
tce_top,die_area_um2,54821.7
tce_top,excepted_endpoints,22
tce_top,exceptions,11
tce_top,hold_slack_ns,0.006582
tce_top,max_delays_ns,0.6
tce_top,period_ns,0.938086
tce_top,power_mw,101.853
tce_top,setup_slack_ns,0.007831
tce_top,synth_cells,17198
tce_top,timed_endpoints,30968
tce_top,wire_length_um,233345
tce_top_eco,bench_compression_ratio,4.691
tce_top_eco,bench_compressor_words_per_cycle,1
tce_top_eco,bench_literal_latency_cycles,11
tce_top_eco,cell_area_um2,3221.68
tce_top_eco,core_area_um2,54287.3
tce_top_eco,die_area_um2,54821.7
tce_top_eco,excepted_endpoints,22
tce_top_eco,exceptions,11
tce_top_eco,hold_slack_ns,0.003159
tce_top_eco,max_delays_ns,0.6
tce_top_eco,period_ns,0.938086
tce_top_eco,power_mw,91.1163
tce_top_eco,setup_slack_ns,0.005039
tce_top_eco,synth_cells,17074
tce_top_eco,timed_endpoints,30944
tce_top_eco,wire_length_um,231429
tce_top_metal,bench_compression_ratio,4.691
tce_top_metal,bench_compressor_words_per_cycle,1
tce_top_metal,bench_literal_latency_cycles,11
tce_top_metal,cell_area_um2,3243.34
tce_top_metal,core_area_um2,54287.3
tce_top_metal,die_area_um2,54821.7
tce_top_metal,excepted_endpoints,22
tce_top_metal,exceptions,11
tce_top_metal,hold_slack_ns,0.003145
tce_top_metal,max_delays_ns,0.6
tce_top_metal,period_ns,0.938086
tce_top_metal,power_mw,91.1279
tce_top_metal,setup_slack_ns,0.003881
tce_top_metal,synth_cells,17074
tce_top_metal,timed_endpoints,30944
tce_top_metal,wire_length_um,231541
tce_top_spares,bench_compression_ratio,4.691
tce_top_spares,bench_compressor_words_per_cycle,1
tce_top_spares,bench_literal_latency_cycles,11
tce_top_spares,bench_workload_end_ns,2503
tce_top_spares,cell_area_um2,3301.98
tce_top_spares,core_area_um2,54287.3
tce_top_spares,die_area_um2,54821.7
tce_top_spares,excepted_endpoints,22
tce_top_spares,exceptions,11
tce_top_spares,hold_slack_ns,0.006582
tce_top_spares,max_delays_ns,0.6
tce_top_spares,period_ns,0.938086
tce_top_spares,power_mw,101.855
tce_top_spares,setup_slack_ns,0.007541
tce_top_spares,synth_cells,17198
tce_top_spares,timed_endpoints,30968
tce_top_spares,wire_length_um,233446
