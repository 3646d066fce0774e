name,figure,value
tce_source,bench_compression_ratio,4.691
tce_source,bench_compressor_words_per_cycle,1
tce_source,bench_literal_latency_cycles,11
tce_source,cell_area_um2,3287.1
tce_source,core_area_um2,4837.47
tce_source,die_area_um2,5142.6
tce_source,excepted_endpoints,176
tce_source,exceptions,19
tce_source,hold_slack_ns,0.005085
tce_source,max_delays_ns,0.6
tce_source,period_ns,0.938086
tce_source,power_mw,4.55469
tce_source,setup_slack_ns,0.023617
tce_source,synth_cells,17335
tce_source,timed_endpoints,29427
tce_source,wire_length_um,119571
tce_top,bench_compression_ratio,4.691
tce_top,bench_compressor_words_per_cycle,1
tce_top,bench_literal_latency_cycles,11
tce_top,cell_area_um2,3214.06
tce_top,core_area_um2,54287.3
tce_top,die_area_um2,54821.7
tce_top,excepted_endpoints,22
tce_top,exceptions,11
tce_top,hold_slack_ns,0.006541
tce_top,max_delays_ns,0.6
tce_top,period_ns,0.938086
tce_top,power_mw,91.0443
tce_top,setup_slack_ns,0.014225
tce_top,synth_cells,17074
tce_top,timed_endpoints,30944
tce_top,wire_length_um,233046
