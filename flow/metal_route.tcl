set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
read_def $::env(METAL_SCRATCH)

# Every net but the changed ones is special wiring here, so the router takes
# it as fixed metal and routes only the change.
set routing_layers $::env(METAL_ROUTING_LAYERS)
set_routing_layers -signal $routing_layers -clock $routing_layers
global_route -congestion_report_file $::env(METAL_WORK)/metal_congestion.rpt -verbose
detailed_route -output_drc $::env(METAL_WORK)/metal_drc.rpt -droute_end_iter 30 -verbose 1
write_def $::env(METAL_ROUTED)
