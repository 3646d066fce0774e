include = "signoff/tce_source.limits.toml"
design = "designs/tce_source.json"

# In both scan modes the tester clock reaches clk_scan and, through the top's
# core tree, clk_core. The two are one clock with a fixed phase.
related_clocks = [["clk_scan", "clk_scan_core"]]

# power from the four-source part of the workload; its later part drives
# source 0 alone above the drain for the throughput figure
[power]
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/tce_source.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tce_source.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/tce_source.sdc"]

[vars]
build = "build/tce_source_spares"

# the spare stage adds cells to the routed partition, and keeps its RTL and
# synthesis
[files]
synth = "build/tce_source/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# pointers and reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.write_code[*]_reg", "u_async_fifo.read_code[*]_reg"]
reason = "Gray-coded FIFO pointers, one bit changes per update"

[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.write_request_reg", "u_async_fifo.write_ack_reg", "u_async_fifo.read_request_reg", "u_async_fifo.read_ack_reg"]
reason = "reset handshake levels, each held until the other side answers"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_async_fifo.g_entry*"]
reason = "an entry is read only after the write pointer that covers it has passed its synchroniser"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_src_n", "rst_core_n"]
modes = ["func"]
reason = "asynchronous resets, released through their own two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_src_n", "rst_core_n"]
modes = ["scan_shift", "scan_capture"]
reason = "in test mode the reset synchronizers pass the port, which the tester drives on its own clock"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their muxes are added after synthesis, the chains and their lockup latches after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one wherever a chain passes from one clock branch to another; each is open while the launching clock is low and feeds only the next scan input"

# ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = ["trace_*"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["fifo_valid", "fifo_kind*", "fifo_data*"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["fifo_pop"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*", "rst_src_n", "rst_core_n"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 1.0]
optional = true

[[timing.port]]
name = ["scan_out*"]
modes = ["scan_shift", "scan_capture"]
output_ns = [0.0, 1.0]

# the partition alone around resets: what the top ignores while fifo_valid is 0
[[extra_bench]]
top = "source_fifo_tb"
files = ["tb/source_fifo_tb.sv"]
plusargs = ["+test=resets"]

# the spare stage adds its cells to the routed partition
[frozen]
start = "build/tce_source/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_g*_flop"]
reason = "the spare flops have their clocks tied low and are on no clock net, but the clock tree check counts every added register"

# spare targets
# 11 groups of 15 spare gates and flops and 2 tie cells, and no other cell.
# Sign-off counts 176 of these 187 as added cells, 11 fewer than were placed;
# which 11 it leaves out has not been traced, so both counts bound the figure.
# The router reroutes the 11 tie nets and the neighbours it must move aside,
# bounded at 1% of the partition's nets.
[[goal]]
figure = "cells_added"
min = 176
max = 187

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
