name,figure,value
tce_source,bench_compression_ratio,4.691
tce_source,bench_compressor_words_per_cycle,1
tce_source,bench_literal_latency_cycles,11
tce_source,cell_area_um2,3302.3
tce_source,core_area_um2,4258.73
tce_source,die_area_um2,4545.31
tce_source,excepted_endpoints,176
tce_source,exceptions,19
tce_source,hold_slack_ns,0.006799
tce_source,max_delays_ns,0.6
tce_source,period_ns,0.938086
tce_source,power_mw,4.61619
tce_source,setup_slack_ns,0.014921
tce_source,synth_cells,17335
tce_source,timed_endpoints,29442
tce_source,wire_length_um,119475
