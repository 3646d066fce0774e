source flow/setup.tcl
read_db $build/place.odb
read_constraints
estimate_parasitics -placement

# worst and total slack by capturing clock
set worst [dict create]
set total [dict create]
set failing [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  set clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
  set slack [get_property $path slack]
  if {![dict exists $worst $clock]} {
    dict set worst $clock $slack
    dict set total $clock 0.0
    dict set failing $clock 0
  }
  dict set worst $clock [expr {min($slack, [dict get $worst $clock])}]
  if {$slack < 0} {
    dict incr failing $clock
    dict set total $clock [expr {[dict get $total $clock] + $slack}]
  }
}

set report [open $build/place_timing.rpt w]
puts $report "mode $::SIGNOFF_MODE, corner slow, placement parasitics"
foreach clock [lsort [dict keys $worst]] {
  puts $report [format "%-14s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock \
    [dict get $worst $clock] [dict get $total $clock] [dict get $failing $clock]]
}
close $report

foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -path_group $name -group_path_count 10 -endpoint_path_count 1 \
    -corner slow -fields {fanout cap slew} -digits 1 > $build/place_paths_$name.rpt
}
report_checks -path_delay max -path_group {asynchronous {path delay}} -group_path_count 5 \
  -corner slow -digits 1 > $build/place_paths_exceptions.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $build/place_hold.rpt
report_design_area
