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
  create_clock -name clk_scan -period 5000 [get_ports clk_scan]
  set_clock_uncertainty -setup 150 [get_clocks clk_scan]
  set_clock_uncertainty -hold 8 [get_clocks clk_scan]
  set core_clock clk_scan
}

# mode pins
if {$mode eq "func"} {
  # test_mode is tied low in operation, so every clock mux passes its functional
  # clock and every reset synchronizer drives its domain
  set_case_analysis 0 [get_ports test_mode]
  # scan_en is tied low in operation, so the scan muxes take functional data and the
  # clock gates follow their enables. The flow leaves it free, because repair skips
  # a constant net and scan_en reaches every flop.
  if {[info exists ::SIGNOFF_CORNER] || [info exists ::env(SIGNOFF_CORNER)]} {
    set_case_analysis 0 [get_ports scan_en]
  }
  # clk_scan runs only in the scan modes and is held low by the tester otherwise
  set_case_analysis 0 [get_ports clk_scan]
} elseif {$mode eq "scan_shift"} {
  # test_mode is held high through a test, so the muxes at the five clock roots
  # pass clk_scan and the reset synchronizers pass their port
  set_case_analysis 1 [get_ports test_mode]
  # scan_en is held high while the chains shift, so every flop loads its scan input
  # and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # The tester holds the resets released during shift, because the flops with an
  # asynchronous clear would otherwise lose the shifted data.
  set_case_analysis 1 [get_ports {rst_src*_n rst_core_n}]
} else {
  # test_mode is held high through a test, so the muxes at the five clock roots
  # pass clk_scan and the reset synchronizers pass their port
  set_case_analysis 1 [get_ports test_mode]
  # scan_en is held low for the capture pulse, so every flop loads its functional input
  set_case_analysis 0 [get_ports scan_en]
}

if {$mode ne "func"} {
  # The functional clocks are stopped while test_mode is high and the root muxes
  # deselect them, so they are held low.
  set_case_analysis 0 [get_ports {clk_src* clk_core}]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The RAMs have a typical view only, so their cells get twice the variation.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# clk_src<i>: trace inputs over partition i
# No register of the top is on a source clock, so the budget counts from the
# clock port. Each partition takes the earliest arrival from its own clock pin
# and carries the hold delay that its source tree needs.
if {$mode eq "func"} {
  foreach source $sources {
    set trace_inputs [get_ports [list trace${source}_valid trace${source}_data*]]
    set_input_delay {*}[at_mean_arrival clk_src$source] -max 375 $trace_inputs
    set_input_delay {*}[at_mean_arrival clk_src$source] -min 0 $trace_inputs
  }
}

# clk_core: axi4-stream at the south centre
if {$mode eq "func"} {
  set axis_outputs [get_ports {axis_tdata* axis_tvalid}]
  set_output_delay {*}[at_mean_arrival clk_core] -max 470 $axis_outputs
  set_output_delay {*}[at_mean_arrival clk_core] -min 0 $axis_outputs
  set_input_delay {*}[at_mean_arrival clk_core] -max 470 [get_ports axis_tready]
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports axis_tready]
}

# tester timing of the functional ports in the scan modes
if {$mode ne "func"} {
  set functional_inputs [get_ports {trace* axis_tready}]
  set_input_delay {*}[at_mean_arrival clk_scan] -max 1000 $functional_inputs
  set_input_delay {*}[at_mean_arrival clk_scan] -min 0 $functional_inputs
  set functional_outputs [get_ports {axis_tdata* axis_tvalid}]
  set_output_delay {*}[at_mean_arrival clk_scan] -max 1000 $functional_outputs
  set_output_delay {*}[at_mean_arrival clk_scan] -min 0 $functional_outputs
}

# scan chains
# A chain stays in its functional domain, so its ports are timed on the clock that
# runs the chain in the mode at hand. The tester's budget is 400 ps at the
# functional rates and 1,000 ps at clk_scan.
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

# resets
if {$mode eq "func"} {
  # A raw reset clears the reset synchronizers of the top and of the partitions
  # asynchronously, and each synchronizer releases it on its own clock. The bound
  # keeps the assertion within one core cycle of the pin.
  set_max_delay 600 -ignore_clock_latency -from [get_ports {rst_src*_n rst_core_n}]
  set_false_path -hold -from [get_ports {rst_src*_n rst_core_n}]
} elseif {$mode eq "scan_capture"} {
  # The reset synchronizers are bypassed in test mode, so the tester drives the
  # resets as data on clk_scan.
  set_input_delay {*}[at_mean_arrival clk_scan] -max 1000 [get_ports {rst_src*_n rst_core_n}]
  set_input_delay {*}[at_mean_arrival clk_scan] -min 0 [get_ports {rst_src*_n rst_core_n}]
}
