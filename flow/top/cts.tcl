source flow/setup.tcl
read_db $build/chains.odb
read_constraints
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set vt [vt_tag [lindex $flow_vt 0]]
set hold_margin $::env(TOP_HOLD_MARGIN_PS)

# chain and port nets
estimate_parasitics -placement
repair_design

# RAM clock pins
# The tree builder would put the RAMs on the partitions' macro tree, which
# clocks them well before the flops. Their pins are taken off the gated nets
# here and put back once the register tree is built.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend ram_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}
puts "clock: [expr {[llength $ram_clocks] / 2}] RAM clock pins held off the tree"

# Each RAM clock gate is moved beside the pins that it drives and sized up, because
# a pin's slew must stay within the clock limit once the gate drives it alone.
set gate_pins {}
foreach {iterm net} $ram_clocks {
  dict lappend gate_pins [$net getName] $iterm
}
dict for {name iterms} $gate_pins {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "RAM clock net $name has no clock gate"
  }
  set gate [$driver getInst]
  $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_$vt]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $gate setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}
detailed_placement

# core tree
# The partitions' clk_core pins carry the insertion delay of the partition's own
# tree in their views, so the builder clocks them that much earlier than the flops.
set clock_buffers [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$vt -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -apply_ndr none

foreach {iterm net} $ram_clocks {
  $iterm connect $net
}

# a gate that clocks several RAM pins drives them through one strong buffer at their centre
set shared {}
foreach {iterm net} $ram_clocks {
  dict lappend shared [$net getName] $iterm
}
dict for {name iterms} $shared {
  if {[llength $iterms] < 2} {
    continue
  }
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block ${name}_rams]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_$vt] ${name}_ram_buffer]
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  puts "clock: $name drives [llength $iterms] RAM clock pins through [$buffer getName]"
}
repair_clock_nets
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_worst_slack -max -digits 1

# mean clock arrival over a set of pins at the slow corner
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set partition_clock_pins [get_pins u_source*/clk_core]
set flop_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set partition_arrival [mean_arrival $partition_clock_pins]

# insertion delay of a partition clock pin at the slow corner, as its view gives it
proc view_tree_delay {pin} {
  foreach path $::env(MACRO_LIBS_SS) {
    if {[string match *tce_source* [file tail $path]]} {
      set file [open $path]
      set text [read $file]
      close $file
      regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit
      set scale [dict get {ps 1.0 ns 1000.0} $unit]
      regexp -indices "pin\\s*\\(\\s*\"?$pin\"?\\s*\\)" $text found
      set text [string range $text [lindex $found 1] end]
      set delays {}
      foreach kind {min max} {
        regexp -indices "${kind}_clock_tree_path" $text found
        regexp {values\s*\(\s*"\s*([0-9.eE+-]+)} [string range $text [lindex $found 1] end] -> value
        lappend delays [expr {$value * $scale}]
      }
      return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
    }
  }
  error "no partition view among the macro libraries"
}
set flop_arrival [mean_arrival $flop_clock_pins]
puts [format "clock: clk_core at the partition pins %.1f ps, at the top's flops %.1f ps" \
  $partition_arrival $flop_arrival]
report_clock_latency -clock clk_core -scenes slow -digits 1
report_clock_latency -clock clk_core -scenes fast -digits 1

# scan clock to the partitions
# In the scan modes the partitions' source trees hang on clk_scan directly, while
# their core flops are clocked through the core tree. The branch to the partition
# pins is delayed so that the source flops are clocked with the core flops, because
# every crossing inside a partition is a timed path in scan capture.
set scan_net [[$block findBTerm clk_scan] getNet]
set scan_pins {}
foreach iterm [$scan_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "tce_source" && [[$iterm getMTerm] getName] eq "clk_scan"} {
    lappend scan_pins $iterm
  }
}

# one buffer above each partition pin, fed from a delay chain beside the port
set fanout_inputs {}
foreach iterm $scan_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set leaf [odb::dbNet_create $block clk_scan_$name]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_$vt] clk_scan_buffer_$name]
  [$buffer findITerm Y] connect $leaf
  $iterm disconnect
  $iterm connect $leaf
  lappend fanout_inputs [$buffer findITerm A]
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [expr {[[$inst getBBox] yMax] + 500}]
  $buffer setPlacementStatus PLACED
}

# the chain grows until the source flops are clocked with the top's flops
set source_tree [view_tree_delay clk_src]
set scan_target [expr {$flop_arrival - $source_tree}]
puts [format "clock: partition source tree %.1f ps, clk_scan wanted at the partition pins at %.1f ps" \
  $source_tree $scan_target]
unset_case_analysis [get_ports clk_scan]
create_clock -name scan_probe -period 5000 [get_ports clk_scan]
set_propagated_clock [get_clocks scan_probe]
set pin_box [[$block findBTerm clk_scan] getBBox]
set chain_input $scan_net
set delay_cells 0
set scan_arrival 0.0
while {$delay_cells < 40} {
  set cell [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_$vt] clk_scan_delay_$delay_cells]
  set output [odb::dbNet_create $block clk_scan_delay_${delay_cells}_out]
  [$cell findITerm A] connect $chain_input
  [$cell findITerm Y] connect $output
  $cell setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 1000}]
  $cell setPlacementStatus PLACED
  foreach iterm $fanout_inputs {
    $iterm disconnect
    $iterm connect $output
  }
  set chain_input $output
  incr delay_cells
  detailed_placement
  estimate_parasitics -placement
  set scan_arrival [mean_arrival [get_pins u_source*/clk_scan]]
  if {$scan_arrival >= $scan_target - 10.0} {
    break
  }
}
puts [format "clock: clk_scan at the partition pins %.1f ps through %d delay cells" $scan_arrival $delay_cells]
delete_clock [get_clocks scan_probe]
read_constraints

# setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_connect
source flow/check_supply.tcl
check_supply
write_db $build/clocked.odb
