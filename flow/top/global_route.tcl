source flow/setup.tcl
read_db $build/clocked.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set hold_margin $::env(TOP_HOLD_MARGIN_PS)

# global route
# Signals use M2 to M7 and clocks M4 to M7. The partitions block M1 to M4 and
# keep M5 open only at their pin ends, so every wire across them runs on M5 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The merge and the source queues exchange a grant and a pop over about 110 um
# every cycle. Routed by resistance with the most critical tenth of the nets on
# the upper layers, that loop gained 48 ps before repair.
set critical_nets [list -critical_nets_percentage 10 -resistance_aware]
global_route {*}$critical_nets -congestion_report_file $build/global_route_congestion.rpt -verbose

# repair on global-route parasitics
# The incremental router stopped on an edge count of 65535 (GRT-0229) after
# repair, so the design is routed afresh once the repair is legalized.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Sign-off's extraction read the routed slack 27 ps below this estimate, two pins
# above the slew limit and one partition pin above its load limit, so the repair
# here keeps margins to all three.
repair_design -slew_margin 10 -cap_margin 20
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $hold_margin -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
global_route {*}$critical_nets -congestion_report_file $build/global_route_repaired.rpt -verbose
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
write_db $build/global_route.odb
