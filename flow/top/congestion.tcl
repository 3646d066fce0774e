source flow/setup.tcl
read_db $build/place.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $build/place_congestion.rpt -verbose
