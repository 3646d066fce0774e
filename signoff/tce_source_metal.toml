include = "signoff/tce_source.limits.toml"
design = "designs/tce_source_metal.json"

# In both scan modes the tester clock reaches clk_scan and, through the top's
# core tree, clk_core. The two are one clock with a fixed phase.
related_clocks = [["clk_scan", "clk_scan_core"]]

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
build = "build/tce_source_metal"

# release 1.3 is the patched RTL's synthesis, carried out on the layout of
# release 1.2 by its spare cells
[files]
synth = "$build/synth.v"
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
files = ["build/metal/tree/tb/source_fifo_tb.sv"]
plusargs = ["+test=resets"]

# release 1.3 changes only metal and via layers of the routed partition of
# release 1.2
[frozen]
start = "build/tce_source_spares/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_g05_flop"]
reason = "the spare flop that holds address_full joins the clk_src leaf net clknet_leaf_28_source_clock_regs; no other sink, cell or place of the tree changes"

# The change is made of used spares and new wiring only. Its own nets are the
# 15 that flow/metal_patch.py lists: 4 new nets (3 gate outputs and the flop's
# output), 5 design nets that gain a spare input (a record bit, the control
# write decode, a source reset copy, the full-address flop's output and the
# scan enable), the full-address net that loses the held flop's input, the
# scan-in net that moves to the spare flop, the clock leaf, and the 3 tie nets
# that lose spare inputs. The router breaks the kit's corner-to-corner spacing
# beside held wiring, so flow/metal_route.py releases the held nets that a
# new wire came too near, and the router moved 7 of them, one the gated leaf
# clknet_3_5__leaf_u_byte_packer.g_slot[23].slot_clock (run
# metal_address_full). No other net may move.
[[goal]]
figure = "cells_added"
max = 0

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
max = 22
