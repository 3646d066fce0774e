# times in ps, capacitances in fF

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode func
}
if {$mode ni {func scan_shift scan_capture}} {
  error "unknown mode $mode"
}

source /opt/signoff/sdc.tcl

set sources {0 1 2 3}
set axis_outputs [get_ports {axis_tdata* axis_tvalid}]
set axis_inputs [get_ports axis_tready]

# clocks
if {$mode eq "func"} {
  foreach source $sources {
    create_clock -name clk_src$source -period 833.333 [get_ports clk_src$source]
    set_clock_uncertainty -setup 25 [get_clocks clk_src$source]
    set_clock_uncertainty -hold 8 [get_clocks clk_src$source]
  }
  create_clock -name clk_core -period 938.086 [get_ports clk_core]
  set_clock_uncertainty -setup 28 [get_clocks clk_core]
  set_clock_uncertainty -hold 8 [get_clocks clk_core]
  set core_clock clk_core
} else {
  # the core mux and the partitions' source muxes all select clk_scan in test mode
  create_clock -name clk_scan -period 5000 [get_ports clk_scan]
  set_clock_uncertainty -setup 150 [get_clocks clk_scan]
  set_clock_uncertainty -hold 8 [get_clocks clk_scan]
  set core_clock clk_scan
}

# modes
if {$mode eq "func"} {
  # functional clocks at the roots, reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
  # scan muxes and the clock gates' test enable idle in functional operation
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "scan_shift"} {
  # clock muxes select clk_scan and the reset synchronizers pass their port
  set_case_analysis 1 [get_ports test_mode]
  # shift: every flop loads its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # resets stay released while the chains shift, or the flops with a clear lose their data
  set_case_analysis 1 [get_ports {rst_src*_n rst_core_n}]
} else {
  # clock muxes select clk_scan and the reset synchronizers pass their port
  set_case_analysis 1 [get_ports test_mode]
  # capture: flops load their functional inputs
  set_case_analysis 0 [get_ports scan_en]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the RAMs have a typical view only, so they get twice the variation
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# trace inputs, north edge, each on its own source clock
if {$mode eq "func"} {
  foreach source $sources {
    set trace_inputs [get_ports [list trace${source}_valid trace${source}_data*]]
    set_input_delay {*}[at_mean_arrival clk_src$source] -max 375 $trace_inputs
    set_input_delay {*}[at_mean_arrival clk_src$source] -min 0 $trace_inputs
  }
}

# axi4-stream, south edge
if {$mode eq "func"} {
  set_output_delay {*}[at_mean_arrival clk_core] -max 470 $axis_outputs
  set_output_delay {*}[at_mean_arrival clk_core] -min 0 $axis_outputs
  set_input_delay {*}[at_mean_arrival clk_core] -max 470 $axis_inputs
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 $axis_inputs
}

# scan ports
# Each chain stays in its functional domain, so a scan port is timed on the clock
# that runs its chain in the mode at hand.
set scan_budget [expr {$mode eq "func" ? 400 : 1000}]
foreach source $sources {
  set clock [expr {$mode eq "func" ? "clk_src$source" : "clk_scan"}]
  set_input_delay {*}[at_mean_arrival $clock] -max $scan_budget [get_ports scan_in_src$source*]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_in_src$source*]
  set_output_delay {*}[at_mean_arrival $clock] -max $scan_budget [get_ports scan_out_src$source*]
  set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_out_src$source*]
}
set_input_delay {*}[at_mean_arrival $core_clock] -max $scan_budget [get_ports scan_in_core*]
set_input_delay {*}[at_mean_arrival $core_clock] -min 0 [get_ports scan_in_core*]
set_output_delay {*}[at_mean_arrival $core_clock] -max $scan_budget [get_ports scan_out_core*]
set_output_delay {*}[at_mean_arrival $core_clock] -min 0 [get_ports scan_out_core*]

# resets in scan capture
if {$mode eq "scan_capture"} {
  set_input_delay {*}[at_mean_arrival clk_scan] -max 1000 [get_ports {rst_src*_n rst_core_n}]
  set_input_delay {*}[at_mean_arrival clk_scan] -min 0 [get_ports {rst_src*_n rst_core_n}]
}

# raw resets
if {$mode eq "func"} {
  # A raw reset clears the reset synchronizers asynchronously, and its release is
  # taken up by the synchronizer itself, in the top and in each partition.
  set_max_delay 600 -ignore_clock_latency -from [get_ports {rst_src*_n rst_core_n}]
  set_false_path -hold -from [get_ports {rst_src*_n rst_core_n}]
}
