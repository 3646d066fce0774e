source flow/setup.tcl
read_db $build/eco_sized.odb
set block [ord::get_db_block]

set file [open $build/eco_hold.txt]
set delays [string trim [read $file]]
close $file

if {$delays eq ""} {
  puts "eco: no delay cell"
  write_db $build/eco.odb
  exit
}

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.2
global_route -start_incremental

# delay cells beside their endpoints
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set index 0
foreach name [split $delays \n] {
  set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  puts "eco: delay cell eco_hold_$index before $name"
  incr index
}
detailed_placement
check_placement -verbose

# new wiring for every net at a placed or moved cell
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [$inst getLocation] eq [dict get $places $name]} {
    continue
  }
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
global_route -end_incremental

# clock root rules off while routing, as in the electrical eco
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
detailed_route -output_drc $build/eco_hold_drc.rpt -droute_end_iter 30 -verbose 1
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

global_connect
write_db $build/eco.odb
