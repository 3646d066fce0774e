source flow/setup.tcl
read_db $build/eco_sized.odb
set ::clock_tree_built 1
set mode $::SIGNOFF_MODE

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_hold_$mode.spef
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_hold_$mode.spef
}

# hold from input ports
# The routed clock tree can leave an input's hold thinner than the tree stage
# estimated, most in the scan modes at FF, where sign-off read down to -4.5 ps.
# A path from a port within 8 ps gets a delay cell in front of its endpoint.
set delays [dict create]
if {[file exists $build/eco_hold.txt]} {
  set file [open $build/eco_hold.txt]
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
      dict set delays $line 1
    }
  }
  close $file
}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 8] {
  set points [get_property $path points]
  set end [get_full_name [get_property [lindex $points end] pin]]
  if {[get_property [get_property [lindex $points 0] pin] is_port]} {
    puts [format "eco: %s, %s at %.1f ps" $mode $end [get_property $path slack]]
    dict set delays $end 1
  }
}
set file [open $build/eco_hold.txt w]
foreach name [dict keys $delays] {
  puts $file $name
}
close $file
puts "eco: $mode, [dict size $delays] port paths for a delay cell in all"
