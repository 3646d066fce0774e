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

# every signal net routed again
# On a routed database read back, the detailed router reworks every window of
# the block whichever nets are changed, and with only the touched nets cleared
# it stopped on a pin access error far from the change. With every signal net
# cleared it converges as in the route stage, at about the same run time.
set count 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
}
puts "eco: $count nets to route again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 30 -verbose 1

global_connect
write_db $build/eco.odb
