run,level,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,record
synth_depth8,tce_source,d274fbc,synth,,,,,,1271,8056,synth_sizing.rst
synth_depth16,tce_source,d274fbc,synth,,,,,,1487,8994,synth_sizing.rst
synth_depth24,tce_source,d274fbc,synth,,,,,,1712,9989,synth_sizing.rst
synth_first,tce_top,d274fbc,synth,,,,,,2325,14842,synth_sizing.rst
bench_7fdb60c,tce_top,7fdb60c,bench,,,,,,,,bench_7fdb60c.rst
