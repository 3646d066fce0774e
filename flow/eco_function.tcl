source flow/setup.tcl
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use

# The fill is placed again by the finish stage, around the new cells.
remove_fillers

set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.2
global_route -start_incremental

# patch
set eco_cells {}
set eco_nets {}
set rewired {}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  return $net
}

proc eco_net {name} {
  if {[$::block findNet $name] eq "NULL"} {
    odb::dbNet_create $::block $name
  }
  lappend ::eco_nets [$::block findNet $name]
}

proc eco_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL" || [$::block findInst $name] ne "NULL"} {
    error "eco: $master_name not found, or $name already placed"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [eco_find_net $net]
  }
  lappend ::eco_cells $inst
  return $inst
}

# The new register is a scan flop on its peer's clock and scan enable, and
# goes into the chain just ahead of the peer, so that both links of the chain
# stay on one clock net.
proc eco_flop {name master_name pins peer_name} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
    error "eco: $name is a $master_name, which has no scan flop"
  }
  set peer [$::block findInst $peer_name]
  if {$peer eq "NULL"} {
    error "eco: peer register $peer_name not found"
  }
  set flop [eco_cell $name SDFHx${size}_ASAP7_75t_$flavor $pins]
  foreach pin {CLK SE} {
    set net [[$peer findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    lappend ::eco_nets $net
  }
  set scan_in [$peer findITerm SI]
  set previous [$scan_in getNet]
  [$flop findITerm SI] connect $previous
  $scan_in disconnect
  $scan_in connect [[$flop findITerm QN] getNet]
  lappend ::eco_nets $previous
  $flop setLocation {*}[$peer getLocation]
  $flop setPlacementStatus PLACED
  puts "eco: $name is a scan flop on the clock net [[[$flop findITerm CLK] getNet] getName], ahead of $peer_name"
}

proc eco_rewire {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: $inst_name not found"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_find_net $net_name]
  lappend ::eco_nets $old [eco_find_net $net_name]
  lappend ::rewired $inst
}

proc eco_remove {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: $inst_name not found"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend ::eco_nets $net
    }
  }
  odb::dbInst_destroy $inst
}

source $build/eco_patch.tcl
set flops [lsearch -all -inline -regexp [lmap inst $eco_cells {[$inst getMaster] getName}] {^SDF}]
puts "eco: [llength $eco_cells] cells added, [llength $flops] of them registers, [llength $rewired] pins rewired"

# first places
# Each new cell starts at the centre of the placed cells on its nets, and the
# detailed placer then finds it a legal site with every release cell held.
foreach inst $eco_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE" && [$neighbour getPlacementStatus] ne "UNPLACED"} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {!$count} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] < 0 && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend eco_nets $net
    }
  }
}

# new wiring for every touched net
set nets {}
foreach net $eco_nets {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# timing on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst $eco_cells {$inst getName}]]] \
  -format full_clock_expanded -digits 1 > $build/eco_paths.rpt

# clock root rules off while routing, as in the electrical eco stage
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco: non-default rule off [expr {[llength $rules] / 2}] nets while routing"
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 30 -verbose 1
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

global_connect
write_db $build/eco.odb
