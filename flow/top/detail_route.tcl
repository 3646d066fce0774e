source flow/setup.tcl
read_db $build/global_route.odb

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/detail_route_drc.rpt -droute_end_iter 40 -verbose 1

# the kit's technology LEF has no antenna rules, so this reports and repairs nothing unless that changes
check_antennas -report_file $build/antenna.rpt

global_connect
write_db $build/routed.odb
