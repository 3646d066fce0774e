source flow/setup.tcl
read_db $build/filled.odb

# resizes first, then the threshold swaps, which may name a resized cell
set file [open $build/eco_sizes.tcl]
set sizes [string trim [read $file]]
close $file
set resized {}
foreach line [split $sizes \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [get_cells -quiet $name]
  if {$inst eq "" || [get_lib_cells -quiet */$master_name] eq ""} {
    error "eco: $name or $master_name not found"
  }
  replace_cell $inst $master_name
  lappend resized [[sta::sta_to_db_inst $inst] getName]
}
puts "eco: [llength $resized] cells resized"

set file [open $build/eco_changes.tcl]
set changes [string trim [read $file]]
close $file

foreach line [split $changes \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [get_cells -quiet $name]
  if {$inst eq "" || [get_lib_cells -quiet */$master_name] eq ""} {
    error "eco: $name or $master_name not found"
  }
  replace_cell $inst $master_name
}
puts "eco: [llength [split $changes \n]] threshold swaps applied"

set file [open $build/eco_delays.tcl]
set delays [string trim [read $file]]
close $file

# resized cells and delay cells with their wires
# The fillers make room, each delay cell goes beside its endpoint, and the
# nets at every cell that was resized, placed or moved are routed again.
if {$delays ne "" || [llength $resized]} {
  set block [ord::get_db_block]
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental

  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set index 0
  foreach name [split $delays \n] {
    if {$name eq ""} {
      continue
    }
    set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] -location [list $x $y] \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    puts "eco: delay cell eco_hold_$index before $name"
    incr index
  }
  detailed_placement

  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getLocation] eq [dict get $places $name] && [lsearch -exact $resized $name] < 0} {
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
  detailed_route -output_drc $build/swapped_drc.rpt -droute_end_iter 40 -verbose 1

  set fillers {}
  foreach flavor $flow_vt {
    set vt [vt_tag $flavor]
    lappend fillers DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
      DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

write_db $build/swapped.odb
write_def $build/swapped.def
write_verilog -remove_cells [list DECAP* FILLER* TAPCELL*] $build/swapped.v
