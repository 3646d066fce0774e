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
