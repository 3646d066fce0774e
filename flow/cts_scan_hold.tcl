source flow/setup.tcl

# capture first, then shift, each from the last one's database
set stages {scan_capture {cts_tree cts_capture} scan_shift {cts_capture cts}}
lassign [dict get $stages $::SIGNOFF_MODE] start end
read_db $build/$start.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# hold in the test modes
# In scan capture the raw resets are tester inputs and reach the clears of the
# reset synchronizers well before the tree does, so removal needs delay on
# them. In scan shift the scan inputs arrive at 0 ps against a clock that has
# come through the tree. Functional mode gets its own repair again after
# global routing.
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1

global_connect
write_db $build/$end.odb
