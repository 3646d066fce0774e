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

set trace_inputs [get_ports {trace_valid trace_data*}]
set fifo_outputs [get_ports {fifo_valid fifo_kind* fifo_data*}]
set fifo_inputs [get_ports fifo_pop]

# clocks
if {$mode eq "func"} {
  set source_clock clk_src
  set core_clock clk_core
  create_clock -name clk_src -period 833.333 [get_ports clk_src]
  set_clock_uncertainty -setup 25 [get_clocks clk_src]
  set_clock_uncertainty -hold 8 [get_clocks clk_src]
  create_clock -name clk_core -period 938.086 [get_ports clk_core]
  set_clock_uncertainty -setup 28 [get_clocks clk_core]
  set_clock_uncertainty -hold 8 [get_clocks clk_core]
} else {
  # In test mode the top sends clk_scan to both clock pins: clk_scan through the
  # source clock mux, and the core tree's copy on clk_core. Both are one tester
  # clock, so crossings between them are timed like any other path.
  set source_clock clk_scan
  set core_clock clk_scan_core
  create_clock -name clk_scan -period 5000 [get_ports clk_scan]
  create_clock -name clk_scan_core -period 5000 [get_ports clk_core]
  set_clock_uncertainty -setup 150 [get_clocks {clk_scan clk_scan_core}]
  set_clock_uncertainty -hold 8 [get_clocks {clk_scan clk_scan_core}]
}

# modes
if {$mode eq "func"} {
  # functional clocks at the roots, reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
  # scan muxes and the clock gates' test enable idle in functional operation
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "scan_shift"} {
  # the source clock mux selects clk_scan and the reset synchronizers pass their port
  set_case_analysis 1 [get_ports test_mode]
  # shift: every flop loads its scan input and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # resets stay released while the chains shift, or the flops with a clear lose their data
  set_case_analysis 1 [get_ports {rst_src_n rst_core_n}]
} else {
  # the source clock mux selects clk_scan and the reset synchronizers pass their port
  set_case_analysis 1 [get_ports test_mode]
  # capture: flops load their functional inputs
  set_case_analysis 0 [get_ports scan_en]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# hold allowance of the source-side inputs in the scan modes
# The top times these ports from the mean clk_scan arrival at its own
# registers, which comes up to 19.8 ps before the mean arrival at this
# partition's input registers (u_source3, scan shift, SS, in flat timing of
# release 1.1), and flat hold reads a few ps worse than the partition alone.
# The partition therefore takes them 20 ps early in those modes.
set source_hold [expr {$mode eq "func" ? 0 : -20}]

# trace input, north edge
set_input_delay {*}[at_mean_arrival $source_clock] -max 435 $trace_inputs
set_input_delay {*}[at_mean_arrival $source_clock] -min $source_hold $trace_inputs

# fifo read side, south edge
set_output_delay {*}[at_mean_arrival $core_clock] -max 610 $fifo_outputs
set_output_delay {*}[at_mean_arrival $core_clock] -min 0 $fifo_outputs
set_input_delay {*}[at_mean_arrival $core_clock] -max 510 $fifo_inputs
set_input_delay {*}[at_mean_arrival $core_clock] -min 0 $fifo_inputs

# scan ports
# The chains stay in their functional domain, so each scan port is timed on
# the clock that runs its chain in the mode at hand.
set scan_budget [expr {$mode eq "func" ? 400 : 1000}]
set_input_delay {*}[at_mean_arrival $source_clock] -max $scan_budget [get_ports scan_in_src*]
set_input_delay {*}[at_mean_arrival $source_clock] -min $source_hold [get_ports scan_in_src*]
set_output_delay {*}[at_mean_arrival $source_clock] -max $scan_budget [get_ports scan_out_src*]
set_output_delay {*}[at_mean_arrival $source_clock] -min 0 [get_ports scan_out_src*]
set_input_delay {*}[at_mean_arrival $core_clock] -max $scan_budget [get_ports scan_in_core]
set_input_delay {*}[at_mean_arrival $core_clock] -min 0 [get_ports scan_in_core]
set_output_delay {*}[at_mean_arrival $core_clock] -max $scan_budget [get_ports scan_out_core]
set_output_delay {*}[at_mean_arrival $core_clock] -min 0 [get_ports scan_out_core]

# resets in scan capture
if {$mode eq "scan_capture"} {
  set_input_delay {*}[at_mean_arrival $source_clock] -max 1000 [get_ports rst_src_n]
  set_input_delay {*}[at_mean_arrival $source_clock] -min $source_hold [get_ports rst_src_n]
  set_input_delay {*}[at_mean_arrival $core_clock] -max 1000 [get_ports rst_core_n]
  set_input_delay {*}[at_mean_arrival $core_clock] -min 0 [get_ports rst_core_n]
}

# crossings
if {$mode eq "func"} {
  set crossing_bound 600

  # Raw resets clear the reset synchronizers asynchronously, and their
  # release is taken up by the synchronizer itself.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_src_n rst_core_n}]
  set_false_path -hold -from [get_ports {rst_src_n rst_core_n}]

  # Gray pointer codes change one bit per update, so the first synchronizer
  # stage needs only a bound on the launch-to-capture delay, not a relation
  # between the clocks.
  set write_code [get_cells u_async_fifo.write_code*_reg]
  set write_code_sync [get_cells u_async_fifo.u_write_code_sync.stage1*_reg]
  set_max_delay $crossing_bound -ignore_clock_latency -from $write_code -to $write_code_sync
  set_false_path -hold -from $write_code -to $write_code_sync
  set read_code [get_cells u_async_fifo.read_code*_reg]
  set read_code_sync [get_cells u_async_fifo.u_read_code_sync.stage1*_reg]
  set_max_delay $crossing_bound -ignore_clock_latency -from $read_code -to $read_code_sync
  set_false_path -hold -from $read_code -to $read_code_sync

  # An entry is written at least two core cycles before the synchronized write
  # code lets the read side select it, and it holds until the read code has
  # crossed back, so the head register samples settled data.
  set entries [get_cells u_async_fifo.g_entry*stored*_reg]
  set head [get_cells {u_async_fifo.read_kind*_reg u_async_fifo.read_data*_reg}]
  set_max_delay $crossing_bound -ignore_clock_latency -from $entries -to $head
  set_false_path -hold -from $entries -to $head

  # The reset handshake's request and acknowledge are levels that hold until
  # the other side answers, each through its own two-flop synchronizer.
  set write_handshake [get_cells {u_async_fifo.write_request_reg u_async_fifo.write_ack_reg}]
  set write_handshake_sync [get_cells {u_async_fifo.u_write_request_sync.stage1*_reg u_async_fifo.u_write_ack_sync.stage1*_reg}]
  set_max_delay $crossing_bound -ignore_clock_latency -from $write_handshake -to $write_handshake_sync
  set_false_path -hold -from $write_handshake -to $write_handshake_sync
  set read_handshake [get_cells {u_async_fifo.read_request_reg u_async_fifo.read_ack_reg}]
  set read_handshake_sync [get_cells {u_async_fifo.u_read_request_sync.stage1*_reg u_async_fifo.u_read_ack_sync.stage1*_reg}]
  set_max_delay $crossing_bound -ignore_clock_latency -from $read_handshake -to $read_handshake_sync
  set_false_path -hold -from $read_handshake -to $read_handshake_sync
}
