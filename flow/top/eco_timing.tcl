source flow/setup.tcl
read_db $build/filled.odb
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)

# resizes of the electrical session
if {[file exists $build/eco_sizes.tcl]} {
  set file [open $build/eco_sizes.tcl]
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
      lassign $line name master
      replace_cell [get_cells $name] $master
    }
  }
  close $file
}

# swaps found in the modes before this one
set changes [dict create]
if {[file exists $build/eco_changes.tcl]} {
  set file [open $build/eco_changes.tcl]
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
      dict set changes {*}$line
    }
  }
  close $file
}
dict for {name master} $changes {
  replace_cell [get_cells $name] $master
}

# extracted parasitics
# Extraction drops the router's patches, so these sessions only find the
# swaps, and the last one applies them to the filled database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_$mode.spef
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/eco_$::mode.spef
  }
}
read_parasitics
read_constraints
read_parasitics

# other flavor of the same cell
proc flavor {master_name from to} {
  if {![regsub "_ASAP7_75t_${from}\$" $master_name "_ASAP7_75t_$to" other]} {
    return ""
  }
  if {[[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

set masters [dict create]
foreach inst [get_cells *] {
  dict set masters [get_full_name $inst] [get_property $inst ref_name]
}
puts [format "eco: %s before, setup %.1f ps, hold %.1f ps" $mode [worst_slack -max] [worst_slack -min]]

# setup and hold by threshold swaps
# Cells of the same function and size have the same footprint and pins in
# every flavor, so a swap moves no wire. Setup takes the faster flavor on the
# failing data paths, hold the slower one, and flops, latches and clock gates
# keep theirs.
proc swap_paths {side from to slack_max} {
  set swapped 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100 -endpoint_path_count 1 -slack_max $slack_max] {
    foreach point [lrange [get_property $path points] 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} [get_property $inst ref_name]]} {
        continue
      }
      set other [flavor [get_property $inst ref_name] $from $to]
      if {$other ne ""} {
        replace_cell $inst $other
        incr swapped
      }
    }
  }
  return $swapped
}

if {$mode eq "func"} {
  for {set round 1} {$round <= 4 && [worst_slack -max] < 5} {incr round} {
    set swapped [swap_paths max R L 5]
    puts "eco: setup round $round, $swapped cells to a faster flavor"
    if {!$swapped} {
      break
    }
  }
}

for {set round 1} {$round <= 4 && [worst_slack -min] < 3} {incr round} {
  set swapped [swap_paths min L R 3]
  puts "eco: hold round $round, $swapped cells to a slower flavor"
  if {!$swapped} {
    break
  }
}
puts [format "eco: %s after, setup %.1f ps, hold %.1f ps" $mode [worst_slack -max] [worst_slack -min]]

# hold from input ports
# A port's budget counts from the mean clock arrival, which this extraction
# put up to 6 ps away from sign-off's on the scan inputs' long wires. A path
# from a port that stays within 8 ps after the swaps gets a delay cell in
# front of its endpoint, which the last session routes.
set delays [dict create]
if {[file exists $build/eco_delays.tcl]} {
  set file [open $build/eco_delays.tcl]
  foreach line [split [string trim [read $file]] \n] {
    if {$line ne ""} {
      dict set delays $line 1
    }
  }
  close $file
}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 8] {
  set points [get_property $path points]
  if {[get_property [get_property [lindex $points 0] pin] is_port]} {
    dict set delays [get_full_name [get_property [lindex $points end] pin]] 1
  }
}
set file [open $build/eco_delays.tcl w]
foreach name [dict keys $delays] {
  puts $file $name
}
close $file
puts "eco: $mode, [dict size $delays] port paths for a delay cell"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

# record the swaps
set count [dict size $changes]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![dict exists $masters $name]} {
    error "eco: $name was added, and only threshold swaps are allowed"
  }
  set old [dict get $masters $name]
  if {$master ne $old} {
    if {[regsub {_ASAP7_75t_\w+$} $master ""] ne [regsub {_ASAP7_75t_\w+$} $old ""]} {
      error "eco: $name changed from $old to $master, which is more than a threshold swap"
    }
    dict set changes $name $master
  }
}
if {[llength [get_cells *]] != [dict size $masters]} {
  error "eco: cells were removed, and only threshold swaps are allowed"
}
set file [open $build/eco_changes.tcl w]
dict for {name master} $changes {
  puts $file [list $name $master]
}
close $file
puts "eco: $mode swapped [expr {[dict size $changes] - $count}] cells, [dict size $changes] in all"
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  puts "eco: $mode still fails after the swaps"
}
