source flow/setup.tcl
read_db $build/scan.odb
read_constraints
set_dont_use $dont_use

# global placement
# The bin density sits a fixed margin above the utilization after the scan
# swap, so the placer spreads cells evenly instead of packing them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
set density [expr {min(0.95, $utilization + $::env(PLACE_DENSITY_MARGIN))}]
puts [format "placement: utilization %.3f, density %.3f" $utilization $density]
global_placement -timing_driven -density $density

# port buffers and electrical repair
# scan_en and test_mode are held by case analysis in every mode, so
# buffer_ports and repair_design would leave their nets alone, and scan_en
# alone reaches every flop. The hold is lifted for this step and the
# constraints are read again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports
repair_design
read_constraints

# ties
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
