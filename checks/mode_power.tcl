sta::set_thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]

set power_mode [expr {[info exists ::env(POWER_MODE)] ? $::env(POWER_MODE) : ""}]
set sdc_modes {scan_shift scan_shift scan_capture scan_capture idle func func func}
if {![dict exists $sdc_modes $power_mode]} {
  puts "ERROR unknown power mode '$power_mode', expected one of [dict keys $sdc_modes]"
  exit 2
}
set mode [dict get $sdc_modes $power_mode]
set top_out [expr {[info exists ::env(CHECK_TOP_OUT)] ? $::env(CHECK_TOP_OUT) : "build/signoff/tce_top"}]
set partition_out [expr {[info exists ::env(CHECK_PARTITION_OUT)] ? $::env(CHECK_PARTITION_OUT) : "build/signoff/tce_source"}]
set sdc [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/tce_top.sdc"}]
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "build/checks"}]
file mkdir $reports

set rams {fakeram_256x64 fakeregfile_128x64}
set inputs [list $top_out/layout/final.v $partition_out/layout/final.v \
              $top_out/parasitics/TT.spef $partition_out/parasitics/TT.spef $sdc]
foreach ram $rams {
  lappend inputs $::env(PLATFORM_DIR)/lib/NLDM/$ram.lib
}
foreach file $inputs {
  if {![file isfile $file]} {
    puts "ERROR $file not found"
    exit 2
  }
}

# typical libraries
set cell_libs [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_2\[12\]*.lib]
if {[llength $cell_libs] != 15} {
  puts "ERROR [llength $cell_libs] TT cell libraries in $::env(LIB_DIR), 15 expected"
  exit 2
}
foreach lib $cell_libs {
  read_liberty $lib
}
foreach ram $rams {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$ram.lib
}

# the top linked with four copies of the partition
source [file join [file dirname [info script]] .. flow bused_netlist.tcl]
if {[catch {bused_netlist $partition_out/layout/final.v tce_source} result]} {
  puts "ERROR $result"
  exit 2
}
lassign $result ports widths bused_text
set bused [file join $reports mode_power_tce_source_$power_mode.v]
set file [open $bused w]
puts -nonewline $file $bused_text
close $file
read_verilog $bused
read_verilog $top_out/layout/final.v
link_design tce_top
file delete $bused
set partitions [lsort [lmap instance [get_cells -quiet -filter "ref_name == tce_source" *] {get_full_name $instance}]]
if {[llength $partitions] != 4} {
  puts "ERROR [llength $partitions] partition copies linked, 4 expected"
  exit 2
}

# parasitics
set file [open $partition_out/parasitics/TT.spef]
set text [read $file]
close $file
set partition_spef [file join $reports mode_power_tce_source_TT_$power_mode.spef]
set file [open $partition_spef w]
puts -nonewline $file [bused_spef $text $widths]
close $file
unset text

sta::redirect_string_begin
read_spef $top_out/parasitics/TT.spef
foreach partition $partitions {
  read_spef -path $partition $partition_spef
}
set messages [sta::redirect_string_end]
file delete $partition_spef
if {[regexp {(Warning|Error)[^\n]*} $messages line]} {
  puts "ERROR TT parasitics do not match the netlists: $line"
  exit 2
}

# annotation
# A driver without a load (the clock tree's load cells, unused outputs) has no
# wire to extract and is not counted. Every other driver must be annotated in
# full, because its wire capacitance is most of its switching power.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [sta::redirect_string_end] \n]
set missing {}
set partial {}
set unloaded 0
set kind ""
set counts 0
foreach line $lines {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
    incr counts
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  if {$kind ne "unannotated"} {
    lappend partial $name
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "ERROR annotation report names $name, which is not a pin"
    exit 2
  }
  set loads 0
  set net [$pin net]
  if {$net ne "NULL"} {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {$counts != 2} {
  puts "ERROR annotation report not understood"
  exit 2
}
puts "TT parasitics: [llength $missing] unannotated and [llength $partial] partially annotated\
  drivers with a load, $unloaded drivers without a load"
set allowed_unannotated 0
if {[llength $missing] + [llength $partial] > $allowed_unannotated} {
  foreach name [concat [lrange $missing 0 4] [lrange $partial 0 4]] {
    puts "  $name"
  }
  puts "ERROR TT parasitics leave [llength $missing] drivers unannotated and\
    [llength $partial] partially annotated, $allowed_unannotated allowed"
  exit 2
}

# constraints of the mode
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER typical
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
set_propagated_clock [all_clocks]

# The case analysis decides which clock reaches the flops and whether the
# clock gates are open, so a mode without it is refused.
set cases(func) {test_mode 0 scan_en 0 clk_scan 0}
set cases(scan_shift) {test_mode 1 scan_en 1 rst_core_n 1 rst_src0_n 1 clk_core 0 clk_src0 0}
set cases(scan_capture) {test_mode 1 scan_en 0 clk_core 0 clk_src0 0}
dict for {port value} $cases($mode) {
  set found [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$found ne $value} {
    puts "ERROR $mode constraints set $port to '$found', $value expected"
    exit 2
  }
}

# activity
# Densities are given in toggles per ps, the libraries' time unit.
set core_clock [expr {$mode eq "func" ? "clk_core" : "clk_scan"}]
set core_period [get_property [get_clocks $core_clock] period]
set registers [all_registers -output_pins]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set ram_cells [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set ram_outputs [get_pins -of_objects $ram_cells -filter "direction == output"]
puts "$power_mode: [llength $registers] register outputs, [llength $gates] clock gates, [llength $ram_cells] RAMs"
if {![llength $registers] || ![llength $gates] || [llength $ram_cells] != 12} {
  puts "ERROR $power_mode: registers, clock gates or RAMs not found"
  exit 2
}

proc toggles {pins count period {duty 0.5}} {
  if {[llength $pins]} {
    set_power_activity -pins $pins -density [expr {double($count) / $period}] -duty $duty
  }
}

proc port_toggles {ports count period {duty 0.5}} {
  set_power_activity -input_ports $ports -density [expr {double($count) / $period}] -duty $duty
}

# Tie cells have no function, so their outputs would take the tool's default
# input activity.
set_power_activity -input -density 0 -duty 0.5
foreach {pattern duty} {TIEHI* 1 TIELO* 0} {
  set ties [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *]
  if {[llength $ties]} {
    toggles [get_pins -of_objects $ties -filter "direction == output"] 0 1 $duty
  }
}

# Every input that is not a clock is held unless the mode drives it, at its
# case value where it has one.
set held {test_mode 0 scan_en 0 clk_scan 0 axis_tready 1}
foreach port [get_ports {rst_*_n}] {
  dict set held [get_name $port] 1
}
dict for {port value} $cases($mode) {
  dict set held $port $value
}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    set name [get_name $port]
    set_power_activity -input_ports $port -density 0 -duty [expr {[dict exists $held $name] ? [dict get $held $name] : 0}]
  }
}
set scan_inputs [get_ports scan_in_*]
set trace_inputs [get_ports {trace*_valid trace*_data*}]

switch $power_mode {
  scan_shift {
    toggles $registers 0.5 $core_period
    toggles $ram_outputs 0.5 $core_period
    port_toggles $scan_inputs 0.5 $core_period
  }
  scan_capture {
    toggles $registers 0.5 $core_period
    toggles $ram_outputs 0.5 $core_period
    port_toggles [concat $trace_inputs [get_ports axis_tready]] 0.5 $core_period
  }
  idle {
    toggles $registers 0 $core_period
    toggles $ram_outputs 0 $core_period
  }
  func {
    foreach clock [all_clocks] {
      set period [get_property $clock period]
      toggles [all_registers -clock $clock -output_pins] 0.1 $period
    }
    toggles $ram_outputs 0.1 $core_period
    foreach source {0 1 2 3} {
      port_toggles [get_ports [list trace${source}_valid trace${source}_data*]] 0.1 \
        [get_property [get_clocks clk_src$source] period]
    }
    port_toggles [get_ports axis_tready] 0.1 $core_period 0.9
  }
}

# clock gates
# The tool also passes the enable's own toggles on to the gated clock, but the
# gate's latch holds the enable while the clock is high. The gated clock is
# therefore set to pulse in the cycles whose enable is high: every cycle in
# shift, where scan_en opens every gate, and none at idle, where every gate's
# enable is a valid term that stays low.
set gate_clocks {}
foreach gate $gates {
  set pins {}
  foreach pin [get_pins -of_objects $gate] {
    dict set pins [get_property $pin lib_pin_name] $pin
  }
  set clock_activity [get_property [dict get $pins CLK] activity]
  switch $power_mode {
    scan_shift {
      set open 1.0
    }
    idle {
      set open 0.0
    }
    default {
      set open [lindex [get_property [dict get $pins ENA] activity] 1]
    }
  }
  lappend gate_clocks [dict get $pins CLK] [lindex $clock_activity 0] [dict get $pins GCLK] $open
}
foreach {clock density gated open} $gate_clocks {
  set_power_activity -pins $gated -density [expr {$density * $open * 1e-12}] -duty [expr {0.5 * $open}]
}
foreach {clock density gated open} $gate_clocks {
  if {abs([lindex [get_property $clock activity] 0] - $density) > 0.01 * $density} {
    puts "ERROR clock gate [get_full_name $clock] is fed by another gate"
    exit 2
  }
}
set open_sum 0.0
foreach {clock density gated open} $gate_clocks {
  set open_sum [expr {$open_sum + $open}]
}
puts [format "%s: clock gates open in %.3f of the cycles on average" $power_mode [expr {$open_sum / [llength $gates]}]]

# case values inside the partitions
foreach partition $partitions {
  foreach port {test_mode scan_en} {
    set loads [get_pins -quiet -of_objects [get_nets $partition/$port] -filter "is_hierarchical == 0 && direction == input"]
    set found [sta::pin_sim_logic_value [lindex $loads 0]]
    if {![llength $loads] || $found ne [dict get $cases($mode) $port]} {
      puts "ERROR $mode: $port is '$found' inside $partition, [dict get $cases($mode) $port] expected"
      exit 2
    }
  }
}

# RAM accesses
# The assumed access power of each RAM is the specification's for an access
# every cycle at 1,066 MHz. Sign-off adds it in full to the functional figure,
# and so does this script in func. In the other modes it is scaled by the RAM's
# accesses per second, which are the gated clock's pulses limited by the
# probability of the enable (a register file's read and write each count half).
set assumed_mw {fakeram_256x64 4.0 fakeregfile_128x64 3.0}
set enables {fakeram_256x64 {ce_in} fakeregfile_128x64 {ren_in wen_in}}
set clock_pins {fakeram_256x64 clk fakeregfile_128x64 rclk}
set reference_hz [expr {1e12 / 938.086}]
set core_hz [expr {1e12 / $core_period}]
set ram_assumed 0.0
set ram_liberty 0.0
foreach ram $ram_cells {
  set name [get_full_name $ram]
  set cell [get_property $ram ref_name]
  if {$power_mode eq "func"} {
    set share 1.0
  } else {
    set enable 0.0
    foreach port [dict get $enables $cell] {
      set enable [expr {$enable + [lindex [get_property [get_pins -of_objects $ram -filter "lib_pin_name == $port"] activity] 1]}]
    }
    set enable [expr {$enable / [llength [dict get $enables $cell]]}]
    set pulses [expr {[lindex [get_property [get_pins -of_objects $ram -filter "lib_pin_name == [dict get $clock_pins $cell]"] activity] 0] / 2}]
    set share [expr {min($pulses, $core_hz * $enable) / $reference_hz}]
  }
  set ram_assumed [expr {$ram_assumed + [dict get $assumed_mw $cell] * $share}]
  set ram_liberty [expr {$ram_liberty + 1e3 * [lindex [sta::instance_power $ram [sta::cmd_scene]] 3]}]
  dict lappend shares $cell $share
}
dict for {cell values} $shares {
  puts [format "%s: %d %s, assumed access power counted at %.4f of its full rate on average" \
    $power_mode [llength $values] $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# power by part
set scene [sta::cmd_scene]
set whole_cells [expr {1e3 * [lindex [sta::design_power $scene] 3]}]
set partition_sum 0.0
set figures {}
foreach partition $partitions {
  set value [expr {1e3 * [lindex [sta::instance_power [sta::find_instance $partition] $scene] 3]}]
  dict set figures [string map {u_ {}} $partition] $value
  set partition_sum [expr {$partition_sum + $value}]
}
set figures [dict merge [dict create \
  whole [expr {$whole_cells + $ram_assumed}] \
  top_cells [expr {$whole_cells - $partition_sum - $ram_liberty}] \
  rams [expr {$ram_liberty + $ram_assumed}] \
  rams_liberty $ram_liberty \
  rams_assumed $ram_assumed \
  partitions $partition_sum] $figures]

report_power > $reports/mode_power_$power_mode.rpt
report_power -instances [concat [lmap partition $partitions {sta::find_instance $partition}] $ram_cells] \
  >> $reports/mode_power_$power_mode.rpt
report_activity_annotation >> $reports/mode_power_$power_mode.rpt
report_power

set failed 0
dict for {part value} $figures {
  puts [format "FIGURE mode_power_%s_%s_mw %.3f" $power_mode $part $value]
  if {![string is double -strict $value] || $value <= 0.0} {
    if {$part ne "rams_assumed"} {
      puts "ERROR $power_mode power of $part is $value"
      set failed 1
    }
  }
}
if {$failed} {
  exit 2
}
puts [format "PASS mode_power %s: %.2f mW whole, %.2f mW top cells, %.2f mW RAMs, %.2f mW partitions (estimate)" \
  $power_mode [dict get $figures whole] [dict get $figures top_cells] [dict get $figures rams] $partition_sum]
