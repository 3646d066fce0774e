source flow/setup.tcl

read_physical
read_verilog $build/synth.v
link_design tce_top

set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc snap {value step {offset 0.0}} {
  return [expr {round(($value - $offset) / $step) * $step + $offset}]
}

# signal pin centre of a macro, from its lower left corner in the given orientation
proc pin_centre_x {master orient} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set box [[lindex [$mterm getMPins] 0] getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$orient eq "MY"} {
        set x [expr {[microns [$master getWidth]] - $x}]
      }
      return $x
    }
  }
}

# the M5 track through each signal pin, at 0.012 + 0.048 n, sets x; y keeps M4 pins on their tracks
proc place_on_tracks {inst x y orient} {
  set pin_x [pin_centre_x [$inst getMaster] $orient]
  set x [expr {[snap [expr {$x + $pin_x}] 0.048 0.012] - $pin_x}]
  set y [snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# outline
set partitions [instances_of tce_source]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

set channel 8.64
set margin 8.64
set north_strip 2.16
set queue_strip 10.8
set output_strip 10.8
set column_width 60.0
set ram_gap 4.0
set ram_halo 2.0

set die_width [expr {4 * $partition_width + 3 * $channel + 2 * $margin}]
set die_height [expr {ceil($die_width / 2.0 / 2.16 - 1e-6) * 2.16}]
# the core stays two rows inside the die, so that the outer rails keep their vias
set core_inset 0.54
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# partitions along the north edge, 0 at the west
set partition_y [expr {$die_height - $north_strip - $partition_height}]
set index 0
foreach inst $partitions {
  set x [expr {$margin + $index * ($partition_width + $channel)}]
  place_on_tracks $inst $x $partition_y R0
  incr index
}

# channels and side margins beside the partitions hold no cells
set partition_top [expr {$partition_y + $partition_height}]
set edges [list 0.0]
foreach inst $partitions {
  set box [$inst getBBox]
  lappend edges [microns [$box xMin]] [microns [$box xMax]]
}
lappend edges $die_width
foreach {x_low x_high} $edges {
  odb::dbBlockage_create $block [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $partition_y] \
    [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $partition_top]
}

# every RAM top sits under the queue and merge strip
set ram_top [expr {$partition_y - $queue_strip}]
set centre [expr {$die_width / 2.0}]
set column_west [expr {$centre - $column_width / 2.0}]
set column_east [expr {$centre + $column_width / 2.0}]

# bucket RAMs side by side at the north end of the column, pins toward the centre line
set buckets [instances_of fakeregfile_128x64]
set bucket_width [microns [[[lindex $buckets 0] getMaster] getWidth]]
set bucket_height [microns [[[lindex $buckets 0] getMaster] getHeight]]
set row_width [expr {4 * $bucket_width + 3 * $ram_gap}]
set x [expr {$centre - $row_width / 2.0}]
set way 0
foreach inst $buckets {
  set orient [expr {$way < 2 ? "MY" : "R0"}]
  place_on_tracks $inst $x [expr {$ram_top - $bucket_height}] $orient
  set x [expr {$x + $bucket_width + $ram_gap}]
  incr way
}

# history banks level with them, west row mirrored so that every bank faces the column
set banks [instances_of fakeram_256x64]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_y [expr {$ram_top - $bank_height}]
foreach position {0 1 2 3} {
  set inst [lindex $banks $position]
  set x [expr {$column_west - ($position + 1) * $bank_width - $position * $ram_gap}]
  place_on_tracks $inst $x $bank_y MY
  set inst [lindex $banks [expr {$position + 4}]]
  set x [expr {$column_east + $position * ($bank_width + $ram_gap)}]
  place_on_tracks $inst $x $bank_y R0
}

# rows
# Rows are cut 2 um around every macro and any piece under 14 um is dropped, because such
# pieces get no tap; the channels, the margins and the gaps between RAMs then carry no cells.
cut_rows -halo_width_x $ram_halo -halo_width_y $ram_halo -row_min_width 14

# the partition halo also took the north strip, whose rows hold the port buffers
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set strip_bottom [ord::microns_to_dbu [expr {$partition_y + $partition_height}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $strip_bottom - $row_height + 1} {
    odb::dbRow_destroy $row
  }
}
set core [$block getCoreArea]
set sites [expr {[$core dx] / $site_width}]
set number 0
for {set y $strip_bottom} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
  set orient [expr {(($y - [$core yMin]) / $row_height) % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block north_strip_$number $site [$core xMin] $y $orient HORIZONTAL $sites $site_width
  incr number
}

set tap TAPCELL_ASAP7_75t_[vt_tag [lindex $flow_vt 0]]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x 0 -halo_width_y 0

# pins
proc pin_at {name layer x y} {
  set size [expr {$layer eq "M5" ? "0.024 0.192" : "0.192 0.024"}]
  place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] [format %.3f $y]] \
    -pin_size $size -force_to_die_boundary -placed_status
}

# north: each port straight above the partition pin that it drives or reads
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      continue
    }
    set reached 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "tce_source"} {
        incr reached
      }
    }
    if {$reached > 1} {
      continue
    }
    set mterm [$iterm getMTerm]
    set box [[lindex [$mterm getMPins] 0] getBBox]
    if {[$box yMin] < [$partition_master getHeight] / 2} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set x [microns [expr {[[$inst getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2}]]
      pin_at [$bterm getName] M5 $x [expr {$die_height - 0.096}]
    }
  }
}

# scan clock in the channel between partitions 1 and 2
set channel_x [expr {[microns [[[lindex $partitions 1] getBBox] xMax]] + $channel / 2.0}]
pin_at clk_scan M5 [snap $channel_x 0.048 0.012] [expr {$die_height - 0.096}]

# south: core clock and reset at the centre, the AXI-Stream on either side
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set data [port_names axis_tdata*]
set south [concat [lrange $data 0 63] [port_names axis_tvalid] [port_names clk_core] \
  [port_names rst_core_n] [port_names axis_tready] [lrange $data 64 end]]
set pitch 0.384
set x [snap [expr {$centre - ([llength $south] - 1) * $pitch / 2.0}] 0.048 0.012]
foreach name $south {
  pin_at $name M5 $x 0.096
  set x [expr {$x + $pitch}]
}

# west and east: scan control and the core chains, in the margins beside the outer partitions
# Bits 0 to 3 are the top's chains; bits 4 to 7 are the core chains of
# partitions 0 to 3, which leave on the side of their partition, so that no
# chain end crosses the die.
set core_chains [port_names {scan_in_core* scan_out_core*}]
set west [concat [port_names {test_mode scan_en}] [lsearch -all -inline -regexp $core_chains {\[[0-5]\]$}]]
set east [lsearch -all -inline -regexp $core_chains {\[[6-7]\]$}]
set pitch 0.768
foreach names [list $west $east] x [list 0.096 [expr {$die_width - 0.096}]] {
  set y [snap [expr {$partition_y + 2.0}] 0.048 0.012]
  foreach name $names {
    pin_at $name M4 $x $y
    set y [expr {$y + $pitch}]
  }
}

# port buffers
# The constraints are read first, so that clock ports and ports under case analysis
# get none. Placement puts the trace and reset buffers in the north strip and the
# AXI buffers beside the south pins.
read_constraints
# scan_en gets its buffers at placement, once every scan flop hangs on it
set_case_analysis 0 [get_ports scan_en]
set port_buffer BUFx2_ASAP7_75t_[vt_tag [lindex $flow_vt 0]]
buffer_ports -buffer_cell $port_buffer
# buffer_ports leaves each buffer on its pin, off the rows, so placement starts them afresh
foreach inst [instances_of $port_buffer] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# checks
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
set macros [concat $partitions $buckets $banks]
set die [$block getDieArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] lies outside the die"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

puts [format "outline: die %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
foreach inst $macros {
  set box [$inst getBBox]
  puts [format "%-32s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

write_db $build/floorplan.odb
