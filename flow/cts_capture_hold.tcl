source flow/setup.tcl
read_db $build/cts_tree.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# hold in scan capture
# The raw resets are tester inputs in this mode and reach the clears of the
# reset synchronizers well before the tree does, so removal needs delay on
# them. Functional mode gets its own repair again after global routing.
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1

global_connect
write_db $build/cts.odb
