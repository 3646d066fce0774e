source flow/setup.tcl
read_db $build/chains.odb
read_constraints
set_dont_use $dont_use

# clock tree
# Each clock gets its own tree from its root: clk_src from the output of the
# source clock mux, clk_core from its pin. Clock wires are estimated on M5,
# where the tree is routed, instead of the platform's M2 default.
set vt [vt_tag [lindex $flow_vt 0]]
set clock_buffers [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$vt -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels
repair_clock_nets
detailed_placement

# constraints again with the tree built, so that port budgets count from the
# mean clock arrival at the port registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1

# setup, then hold at both corners
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_connect
write_db $build/cts_tree.odb
