source flow/setup.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# parasitics of a whole sign-off run
set signoff $::env(ECO_SIGNOFF)
foreach corner {slow fast} kit {SS FF} {
  set spef $signoff/parasitics/$kit.spef
  if {![file exists $spef]} {
    error "eco: $spef not found"
  }
  read_spef -corner $corner $spef
}

proc report_slack {label} {
  puts [format "eco: %s, setup %.1f ps at slow, hold %.1f ps at fast" $label \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
}
report_slack before

proc unusable {master_name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# next drive strength of the same function and flavor
proc stronger {master_name} {
  if {![regexp {^(\w+?)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master_name -> function size fast suffix]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^${function}x(\\d+)f?${suffix}\$" $name -> other] && ![unusable $name]} {
        if {$other > $size && ($best eq "" || $other < $best_size)} {
          set best $name
          set best_size $other
        }
      }
    }
  }
  return $best
}

# slowest resizable stage of each worst setup path
# Flops, latches, clock gates and hold buffers keep their size, and a cell
# within the hold guard at the fast corner is passed over, because a faster
# stage there would take hold margin. The stages are listed before any hold
# slack is read, since a slack query frees the paths that were found and the
# session then crashes on them.
set count $::env(ECO_COUNT)
set hold_guard $::env(ECO_HOLD_GUARD_PS)
set stages {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
    -endpoint_path_count 1 -sort_by_slack] {
  set candidates {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne ""} {
        lappend candidates [list [expr {$arrival - $previous}] $inst $pin]
      }
    }
    set previous $arrival
  }
  lappend stages [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [lsort -real -decreasing -index 0 $candidates]]
}

set changes [dict create]
set cells [dict create]
foreach entry $stages {
  if {[dict size $changes] >= $count} {
    break
  }
  lassign $entry slack endpoint candidates
  foreach candidate $candidates {
    lassign $candidate delay inst pin
    set master [get_property $inst ref_name]
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $master] || [string match hold* $name] || [dict exists $changes $name]} {
      continue
    }
    set target [stronger $master]
    if {$target eq "" || [get_property $pin slack_min] < $hold_guard} {
      continue
    }
    dict set changes $name $target
    dict set cells $name $inst
    puts [format "eco: %s %s to %s, stage %.1f ps, path slack %.1f ps to %s" $name $master $target $delay \
      $slack $endpoint]
    break
  }
}
if {[dict size $changes] == 0} {
  error "eco: no resizable stage on the worst setup paths"
}

# estimate on the same extraction
dict for {name master} $changes {
  replace_cell [dict get $cells $name] $master
}
report_slack "after [dict size $changes] resizes"

set file [open $build/eco_changes.tcl w]
dict for {name master} $changes {
  puts $file [list $name $master]
}
close $file
puts "eco: [dict size $changes] cells resized"
