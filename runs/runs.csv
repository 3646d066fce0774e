run,level,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,record
synth_depth8_first,tce_source,d274fbc,synth,,,,,,1271,8056,synth_sizing.rst
synth_depth16_first,tce_source,d274fbc,synth,,,,,,1487,8994,synth_sizing.rst
synth_depth24_first,tce_source,d274fbc,synth,,,,,,1712,9989,synth_sizing.rst
synth_first,tce_top,d274fbc,synth,,,,,,2325,14842,synth_sizing.rst
synth_depth8,tce_source,aaee432,synth,,,,,,1544,10501,synth_sizing.rst
synth_depth16,tce_source,aaee432,synth,,,,,,2117,13930,synth_sizing.rst
synth_depth24,tce_source,aaee432,synth,,,,,,2629,17323,synth_sizing.rst
synth,tce_top,aaee432,synth,,,,,,2533,16738,synth_sizing.rst
bench_7fdb60c,tce_top,7fdb60c,bench,,,,,,,,bench_7fdb60c.rst
source_place_before,tce_source,d274fbc,place,-188.9,-2880.4,,,,1487,8994,source_placement.rst
source_place,tce_source,7fdb60c,place,98.8,0,39.9,,,2996,17323,source_placement.rst
source_cts,tce_source,7fdb60c,cts,26.6,0,10.2,,,,,source_clock_tree.rst
source_route_stopped,tce_source,7fdb60c,detailed route (stopped at 80 min),0.0,0,10.3,0,1542,,,source_route.rst
top_place1,tce_top,7fdb60c,place,-7.2,-7.2,-17.2,,,,17064,top_place.rst
top_place2,tce_top,7fdb60c,place,-8.2,-8.2,-17.2,0,,2859,17082,top_place.rst
top_place3,tce_top,7fdb60c,place,-1.3,-1.3,-10.9,0,,2906,17719,top_place.rst
top_place4,tce_top,7fdb60c,place,-7.3,-13.9,-11.0,0,,2948,18173,top_place.rst
top_place5,tce_top,7fdb60c,place,-2.1,-5.6,-11.0,0,,2989,18192,top_place.rst
top_views1,tce_top,7fdb60c,place (real partition views),-98.6,-98.6,-10.9,,,2936,18044,top_place.rst
top_cts1,tce_top,aaee432,cts (flow estimate),-0.4,-0.7,2.4,,,3436,,top_route.rst
top_cts1_grt,tce_top,aaee432,global route (incremental),-37.1,-76.2,2.6,0,,,,top_route.rst
top_cts2,tce_top,aaee432,cts (flow estimate),-0.1,-0.1,2.4,,,3289,,top_route.rst
top_route1,tce_top,aaee432,global route (afresh),-80.6,-1356,2.6,0,,,,top_route.rst
top_route2,tce_top,aaee432,routed (signoff without drc),-33.9,-240.7,2.2,0,0,3290,,top_route.rst
top_route3,tce_top,aaee432,routed and whole signoff (placeholder views),-22.5,-45.9,0.0,0,73,3312,,top_route.rst
top_route4,tce_top,aaee432,routed (SLVT open to repair; not kept),-52.3,-80.5,-1.6,0,0,3321,,top_route.rst
source_route,tce_source,aaee432,routed and GDS (no scan chains),0.0,0,10.0,0,0,,,source_route.rst
source_route_gds,tce_source,aaee432,routed GDS and whole signoff (no scan chains),7.7,0,7.2,0,0,3254,18767,source_route_signoff.rst
source_rebuild_cts,tce_source,a109fb2,cts (scan chains),19.4,0,10.0,,,,17335,source_scan_chains.rst
top_views2,tce_top,a109fb2,cts (stopped: RSZ-0060 hold repair at trace inputs),-4.0,-4.0,-18.8,,,,,top_views.rst
top_views3,tce_top,a109fb2,routed and whole signoff (partition views),11.6,0,3.9,0,0,3276,20487,top_views.rst
source_rebuild,tce_source,a109fb2,routed GDS and whole signoff (scan chains),14.9,0,6.8,0,0,3302,17335,source_rebuild.rst
flat_func,tce_top+tce_source,a109fb2,flat timing func mode (void: computed without wire parasitics; see flat_parasitics),-112.4,-28237,-38.8,,,,,flat_parasitics.rst
scan_shift,tce_top+tce_source,e49f571,scan shift simulation (source_rebuild and top_views3 netlists; 29 chains pass),,,,,,,,scan_shift.rst
top_ir_grid,tce_top,e49f571,grid rebuilt on top_views3 routing; ir VDD 1.36% VSS 1.18% at bump feed points,,,,,,,,top_ir_grid.rst
flat_parasitics,tce_top+tce_source,a0968c3,flat timing all modes with every copy's parasitics (top_views3 and source_rebuild),-64.7,-64.7,-1.5,,,,,flat_parasitics.rst
source_outline,tce_source,a0968c3,routed GDS and whole signoff (SIGNOFF PASS; rebuilt at 8d22642 with the same figures),23.6,0,5.1,0,0,3287.1,17335,source_outline.rst
mutant_survivors,tce_top+tce_source,c2eab9e,bench and mutants (partition 29 of 30; top 28 of 30),,,,,,,,mutant_survivors.rst
top_outline,tce_top,c2eab9e,routed and whole signoff before ECO (swap ECO fixed setup; delay-cell ECO lost with the machine),-9.8,-11.2,-3.7,0,0,3216,17074,top_outline.rst
top_signoff_first,tce_top,8d22642,routed and whole signoff (4 slew pins over at SS),14.7,0,5.2,0,0,3213.9,17074,top_signoff.rst
top_signoff,tce_top,60cb154,electrical ECO and whole signoff (SIGNOFF PASS),14.2,0,6.5,0,0,3214.1,17074,top_signoff.rst
own_checks,tce_top+tce_source,60cb154,own scripts and flat timing all modes on source_outline and top_signoff (all pass),14.2,0,1.1,,,,,own_checks.rst
clean_signoff,tce_top+tce_source,caf87c4,make signoff from a fresh clone (both SIGNOFF PASS; same figures; last flat and scan checks not seen),14.2,0,6.5,0,0,,,own_checks.rst
utilization_definition,tce_source,4674a98,placed and routed databases of source_outline (placed 61.91% in 61.71% to 62.29%; routed 67.95%; bad inputs fail),,,,,,2995.0,17001,utilization.rst
ci_empty,tce_source+tce_top,a4dfc6b,CI from an empty build folder twice (487.5 s and 470.3 s; both pass),,,,,,,,ci_empty.rst
handoff_views,tce_top+tce_source,429cfb1,hand-off of source_outline and top_signoff with plain SDC and bused netlists (94 checks pass; 8 altered copies fail),14.2,0,5.1,,,,,handoff_views.rst
flat_before,tce_top+tce_source,60cb154,flat timing all modes with endpoints under 3 ps listed (4 in scan capture FF; worst +1.1),14.2,0,1.1,,,,,scan_boundary_hold.rst
source_scan_hold,tce_source,ba2e203,routed GDS and whole signoff with the scan-mode hold allowance (all pass but record: setup moved from +23.6),59.7,0,4.3,0,0,3303.7,19312,scan_boundary_hold.rst
top_scan_hold,tce_top,ba2e203,routed GDS and whole signoff on the new partition views (all pass but levels; placement kept from the old views by a stamp that missed them),14.5,0,5.5,0,0,3214.1,20217,scan_boundary_hold.rst
flat_after,tce_top+tce_source,ba2e203,flat timing all modes on source_scan_hold and top_scan_hold (no endpoint under 3 ps; worst hold +5.5),14.5,0,5.5,,,,,scan_boundary_hold.rst
release_1_0,tce_source+tce_top,fe35686,clean make signoff and release bars (SIGNOFF PASS at both levels; own checks pass; hand-off 94 of 94),5.0,0,3.2,0,0,3221.7,20204,release_1_0.rst
flat_all_corners,tce_top+tce_source,73c96e3,flat timing of release_1_0 at SS TT and FF in every mode (all pass; no endpoint under 3 ps),5.0,0,3.2,,,,,flat_all_corners.rst
handoff_bad_release,tce_top+tce_source,6ef20dd,altered copies of the release_1_0 hand-off (9 of 9 fail at their items),,,,,,,,handoff_views.rst
mode_power,tce_top+tce_source,d0c77aa,power at TT of release_1_0 flat in scan shift / scan capture / idle (41.43 / 31.21 / 18.95 mW whole; vectorless estimates),,,,,,,,mode_power.rst
source_eco_setup,tce_source,fe35686,ECO of 12 setup resizes on the release_1_0 partition (incremental route stopped on DRT-1231; full re-route 0 violations; whole signoff all pass but record),75.7,0,5.1,,0,3303.9,19312,source_eco_setup.rst
mutant_equivalence,tce_source,30c9181,formal equivalence of top mutant survivors 18 27 95 (all proven; 4 assumptions proven; bad patch fails at step 8),,,,,,,,mutant_equivalence.rst
source_eco_incremental,tce_source,fef9f49,committed ECO stage on the 12 resizes of source_eco_setup (clock root rule off while routing; 0 violations in 454 s; whole signoff PASS),76.5,0,4.5,,0,3303.9,19312,source_eco_setup.rst
ci_later,tce_source+tce_top,49ddebd,CI from an empty build folder in fresh clones (458.3 s at cff7a85 and 400.1 s at 49ddebd; both pass),,,,,,,,ci_empty.rst
source_eco_timestamp,tce_source,fa308fb,functional ECO for timestamp_enable on the release_1_0 partition (7 cells added; 0 removed/resized/moved; 153 nets rerouted; 0 violations; whole signoff PASS),59.7,0,4.3,,0,3304.6,19319,source_eco_timestamp.rst
flat_corner_sessions,tce_top+tce_source,2b47436,flat timing of release_1_0 with one OpenSTA session per mode and corner (all pass; no endpoint under 3 ps; a shared session leaves out 14 FF RVT XOR/XNOR/HA timing groups),5.0,0,3.2,,,,,flat_corner_sessions.rst
release_1_1,tce_top+tce_source,f8f1345,clean make signoff of release 1.0 and the release 1.1 ECO (four configurations SIGNOFF PASS; release bars pass on both changed ones; hand-off 94 of 94; 9523 s),5.0,0,3.2,,0,3304.6,97480,release_1_1.rst
spares_insertion,tce_top+tce_source,e2f1f05,spare cells on the routed release_1_1 databases (11 groups and 187 cells a level; reach 23.9 and 65.9 um; 0 route violations; partition LEF unchanged; both configurations SIGNOFF PASS; trial),3.9,0,3.1,,0,,187,spares_insertion.rst
mutant_equivalence_eco,tce_source,0b6012c,formal equivalence of survivor 97 of the seed-2 draw on the release 1.1 partition (PASS by 12-step induction; two bad patches fail),,,,,,,,mutant_equivalence.rst
release_1_2,tce_top+tce_source,79d60d5,clean make signoff of releases 1.0 and 1.1 and the release 1.2 spares (six configurations SIGNOFF PASS; release bars pass on both release 1.2 ones; hand-off 96 of 96; 11 of 11 altered hand-offs fail; 13223 s),3.9,0,3.1,,0,3326.2,98415,release_1_2.rst
metal_address_full,tce_source,f7f96da,metal-only ECO of address_full on the routed release_1_2 partition (3 spare gates and 1 spare flop; 15 own nets and 7 moved held nets rerouted; 0 cells added/removed/resized/moved; base layers kept; SIGNOFF PASS 28; the top unchanged with the new views SIGNOFF PASS 30; development run),59.8,0,4.5,,0,3326.2,,metal_address_full.rst
rtl_defects,tce_source+tce_top,5ef130a,bench on the mended RTL (atom_packets low_water merge_age and the single-source part of workload fail on release 1.3 and pass; one source alone 0.707 to 1.000 words per core cycle; recovery rules compared),,,,,,,,rtl_defects.rst
release_1_4_spares_stop,tce_source,5ef130a,make signoff from an empty build folder: both levels to GDS in 114 min then the partition's spare stage stopped on DRT-1231 (a pin without access point),38.0,0,2.0,0,,3339.7,19485,release_1_4.rst
release_1_4,tce_source+tce_top,100791b,new run of both levels with spares (four configurations SIGNOFF PASS; release bars pass on both configurations with spares; own checks 39 of 40 with placed utilization 62.54% open; hand-off 96 of 96 and 12 of 12 altered copies fail),7.4,0,2.0,0,0,3361.3,98534,release_1_4.rst
low_water_floor,tce_source,f2ee4b2,bench and model on the low-water floor at FIFO_DEPTH 8 (check-low-water's two shared-rate passes fail on release 1.4 with 85 and 106 of 166 recoveries followed by no record and pass; partition netlist at FIFO_DEPTH 24 the same byte for byte; review found the fill case at depths 8 and 10 open),,,,,,,,low_water_floor.rst
release_1_5,tce_source+tce_top,f2ee4b2,sign-off of the release 1.4 layout at the release 1.5 RTL (four configurations SIGNOFF PASS with unchanged figures; release bars on both configurations with spares; own checks 39 of 40 with placed utilization 62.54% open; hand-off 96 of 96),7.4,0,2.0,0,0,3361.3,98534,release_1_5.rst
fill_reserve,tce_source,5003153,bench and review of the fill reserve after a recovery (check-low-water context and full-rate passes fail on release 1.5 with 2 to 36 recoveries followed by no record in 10 passes and pass; the idle sweep fails on a window without end; probe of 40320 runs at depths 8 to 24 with no recovery left without a record in the window and 0.35% more records admitted),,,,,,2669.8,17634,fill_reserve.rst
release_1_6,tce_source+tce_top,5cc5974,new run of both levels from an empty build folder with the fill reserve (four configurations SIGNOFF PASS; release bars pass on both configurations with spares; own checks 39 of 40 with placed utilization 62.73% open; hand-off 96 of 96 and 12 of 12 altered copies fail; the top electrical ECO takes LVT after the largest RVT size and the partition ECO adds 50 hold delay cells on input paths),7.5,0,6.6,0,0,3385.4,99738,release_1_6.rst
bench_faults,tce_top,3c61c98,bench checks of class order with no aged head and of the older bucket forward (merge_age's class passes fail with the low-bit class rank and the matches forward series with the written index never registered; make check-bench-mutants 4 of 4 and fails on a comment-only patch; function items of both levels pass with mutants 27 of 30 and 29 of 30 as before),,,,,,,,bench_faults.rst
bench_faults_signoff,tce_source+tce_top,3c61c98,make signoff of the release hierarchy from an empty build folder with the new bench (four configurations SIGNOFF PASS with every runs/signoff.csv row as release 1.6; release bars pass on both configurations with spares; own checks 39 of 40 with placed utilization 62.73% open; top gatesim 24 of 24 on both configurations),7.5,0,6.6,0,0,3385.4,99738,bench_faults.rst
