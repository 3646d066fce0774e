source flow/setup.tcl

read_physical
read_verilog $build/synth.v
link_design tce_source

# outline
# The outline was derived from the scan-swapped cell area at 62% and frozen
# with the top's floorplan: 1,286 sites by 258 rows inside a 1.08 um margin.
# It is kept whatever the netlist, and the share that the cells take of it
# is printed beside the side that the derivation would give now. Scan flops
# are larger than the flops that synthesis maps, and flops with a clear gain a
# scan mux, so the share counts the netlist that is placed.
set utilization $::env(CORE_UTILIZATION)
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size flavor]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(\w+)$} $name -> flavor]} {
    set mux [$db findMaster AO22x1_ASAP7_75t_$flavor]
    set cell_area [expr {$cell_area + [$mux getWidth] * [$mux getHeight] / 1.0e6}]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set site_width 0.054
set row_height 0.27
set core_width [expr {1286 * $site_width}]
set core_height [expr {258 * $row_height}]
set derived_side [expr {sqrt($cell_area / ($utilization / 100.0))}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cell area %.1f um2, %.2f%% of the core %.3f x %.3f um (derived side %.3f um), die %.3f x %.3f um" \
  $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}] $core_width $core_height $derived_side \
  $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# pins
# Pins go on M5 tracks in a fixed order so that the top sees the same pin
# positions in every run: buses in bit order, clocks and resets at the middle.
proc place_edge {edge names} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x_low [expr {[$die xMin] / double($dbu)}]
  set x_high [expr {[$die xMax] / double($dbu)}]
  set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) : [$die yMin] / double($dbu)}]
  set track_offset 0.012
  set track_pitch 0.048
  set first [expr {ceil(($x_low + 2.0 - $track_offset) / $track_pitch)}]
  set last [expr {floor(($x_high - 2.0 - $track_offset) / $track_pitch)}]
  set count [llength $names]
  set step [expr {($last - $first) / double($count - 1)}]
  set index 0
  foreach name $names {
    set track [expr {round($first + $index * $step)}]
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

set north [concat \
  [bus_bits trace_data 0 63] \
  [port_names scan_in_src*] \
  [port_names trace_valid] \
  [port_names rst_src_n] \
  [port_names clk_src] \
  [port_names clk_scan] \
  [port_names scan_out_src*] \
  [bus_bits trace_data 64 127]]
set south [concat \
  [bus_bits fifo_data 0 31] \
  [port_names fifo_kind*] \
  [port_names fifo_valid] \
  [port_names fifo_pop] \
  [port_names scan_in_core] \
  [port_names test_mode] \
  [port_names clk_core] \
  [port_names rst_core_n] \
  [port_names scan_en] \
  [port_names scan_out_core] \
  [bus_bits fifo_data 32 63]]
place_edge north $north
place_edge south $south

set placed [expr {[llength $north] + [llength $south]}]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "placed $placed of $ports ports: a port has no edge"
}

# taps
set tap_cell TAPCELL_ASAP7_75t_[vt_tag [lindex $flow_vt 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $build/floorplan.odb
