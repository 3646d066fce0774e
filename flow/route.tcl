source flow/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# global route
# Signals use M2 to M6. M1 carries the cell pins and rails, and M6 also the
# partition's supply straps, which the top reaches from M7.
set_routing_layers -signal M2-M6 -clock M2-M6
# Less capacity on M2 and M3 moves wire up to M4 and M5, where the detailed
# router has room, instead of leaving the lower layers half full.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.2
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
# Extracted slews came out up to 1% above the global-route estimate, so the
# last repair keeps a margin below the limits.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# detailed route
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 30 -verbose 1

global_connect
write_db $build/route.odb
