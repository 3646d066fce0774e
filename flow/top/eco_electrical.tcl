source flow/setup.tcl
read_db $build/filled.odb
set ::clock_tree_built 1
set_dont_use $dont_use

# extracted parasitics
# Extraction drops the router's patches, so this session only finds the
# resizes, and the last session of the stage applies them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_electrical.spef
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::build/eco_electrical.spef
  }
}
read_parasitics
read_constraints
read_parasitics

# slew margin
# The library's limit is 320 ps. On the filled database of run top_signoff
# this session read the worst pin, place3229/A, at 336.77 ps and sign-off at
# 336.8 ps, so a pin counts here from 97% of the limit. Long wires keep part
# of their slew whatever drives them, which the margin allows for.
set limit_ps 320.0
set margin 0.97
set_max_transition [expr {$limit_ps * $margin}] [current_design]

proc violating_pins {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set pins {}
  set section ""
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {VIOLATED} $line]} {
      puts "eco: $line"
    }
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} {
      if {$section eq "fanout"} {
        error "eco: $name breaks the fanout limit, which a resize can't mend"
      }
      lappend pins $name
    }
  }
  close $file
  return [lsort -unique $pins]
}

proc driver_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      error "eco: port $name is over a limit, which a resize inside can't mend"
    }
    error "eco: $name is no instance pin"
  }
  set net [get_nets -of_objects $pin]
  foreach candidate [get_pins -quiet -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      return [get_cells -of_objects $candidate]
    }
  }
  error "eco: the net at $name has no driving cell"
}

# next drive strength of the same function and flavor, or the same cell in
# LVT once the RVT sizes run out
proc stronger {master_name} {
  if {![regexp {^(\w+?)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master_name -> function size fast suffix]} {
    error "eco: $master_name has no drive strength in its name"
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${function}x(\\d+)f?${suffix}\$" [$master getName] -> other]} {
        if {$other > $size && ($best eq "" || $other < $best_size)} {
          set best [$master getName]
          set best_size $other
        }
      }
    }
  }
  if {$best eq "" && $suffix eq "_ASAP7_75t_R"} {
    set lvt [regsub {_R$} $master_name _L]
    if {[[ord::get_db] findMaster $lvt] ne "NULL"} {
      set best $lvt
    }
  }
  if {$best eq ""} {
    error "eco: no stronger cell than $master_name"
  }
  return $best
}

# resize drivers until the limits hold with the margin
# Partition instances and RAMs are not resized; a pin that they drive stops
# the stage.
set changes {}
for {set round 1} {$round <= 4} {incr round} {
  set pins [violating_pins $build/eco_electrical_$round.rpt]
  puts "eco: electrical round $round, [llength $pins] pins over 97% of a limit"
  if {![llength $pins]} {
    break
  }
  set drivers {}
  foreach name $pins {
    dict set drivers [get_full_name [driver_of $name]] 1
  }
  foreach name [dict keys $drivers] {
    set inst [get_cells $name]
    set master [stronger [get_property $inst ref_name]]
    replace_cell $inst $master
    dict set changes $name $master
    puts "eco: $name to $master"
  }
}
if {[llength $pins]} {
  error "eco: limits still broken after four rounds"
}

set file [open $build/eco_sizes.tcl w]
dict for {name master} $changes {
  puts $file [list $name $master]
}
close $file
puts "eco: [dict size $changes] cells resized"
