source flow/setup.tcl
read_db $build/scan.odb
read_constraints
set_dont_use $dont_use

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# electrical repair and ties
estimate_parasitics -placement
repair_design
set vt [vt_tag [lindex $flow_vt 0]]
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_$vt/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_$vt/H

# legalize
detailed_placement
improve_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose

global_connect
write_db $build/place.odb
write_def $build/place.def
