set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set kit [dict get {slow SS fast FF} $::env(PATH_CORNER)]
read_db $::env(PATH_DB)

# one corner a session
foreach vt $::env(FLOW_VT) {
  foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_${kit}_nldm_2\[12\]*.lib] {
    read_liberty $lib
  }
}
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
read_spef $::env(PATH_SPEF)
set_propagated_clock [all_clocks]

# the worst path through each pin of the change, setup and hold
foreach pin $::env(PATH_PINS) {
  if {[llength [get_pins -quiet $pin]] == 0} {
    puts "paths: $pin is not in the design"
    continue
  }
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "paths: %s %s %s no path" $::env(PATH_CORNER) $delay $pin]
      continue
    }
    set path [lindex $paths 0]
    puts [format "paths: %s %s %s slack %.1f ps from %s to %s" $::env(PATH_CORNER) $delay $pin \
      [expr {[$path slack] * 1e12}] [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
  }
}

# clock arrival at the sinks of the joined leaf
if {[info exists ::env(PATH_CLOCK_NET)]} {
  set net [get_nets $::env(PATH_CLOCK_NET)]
  set times {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend times [get_property $pin arrival_max_rise]
  }
  set times [lsort -real $times]
  puts [format "paths: %s clock arrival at the %d sinks of %s from %.1f to %.1f ps" $::env(PATH_CORNER) \
    [llength $times] $::env(PATH_CLOCK_NET) [lindex $times 0] [lindex $times end]]
}
