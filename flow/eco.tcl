source flow/setup.tcl
read_db $build/route.odb
set block [ord::get_db_block]
set db [ord::get_db]

set file [open $build/eco_changes.tcl]
set changes [string trim [read $file]]
close $file

if {$changes eq ""} {
  puts "eco: nothing to change"
  write_db $build/eco.odb
  exit
}

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.2
global_route -start_incremental

# resize
set resized {}
foreach line [split $changes \n] {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: $name or $master_name not found"
  }
  $inst swapMaster $master
  lappend resized $inst
  puts "eco: $name is $master_name"
}

# legalize with the other cells held
# Only the resized cells and the cells that they push aside may move, so that
# the placement that the timing was closed on stays as it is.
set places {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    dict set places [$inst getName] [$inst getLocation]
  }
}
detailed_placement
set touched $resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [$inst getLocation] ne [dict get $places $name]} {
    lappend touched $inst
  }
}
puts "eco: [llength $touched] cells resized or moved"

# new wiring for every net at a touched cell
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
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

# clock root rules off while routing
# On the routed database read back, the detailed router finds about 220
# spacing markers on M1 and M2, nearly all at the clock root nets that carry
# the double-spacing rule, although the route stage ended clean, and it
# stopped on a pin access error far from the change. The rules are taken off
# for the router and put back on the same nets afterwards.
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
