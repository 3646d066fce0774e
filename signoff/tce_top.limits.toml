# Batuque-TCE top level: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 16,000 cells, as a ceiling
cells = 32000

[[timing.clock]]
name = ["clk_src*"]
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.938086
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_scan*"]
modes = ["scan_shift", "scan_capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["trace*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["axis_tdata*", "axis_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.470]

[limits]
# 3% per rail, shared: 2.25% at the top, 0.75% inside each partition
ir_drop_pct = 2.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 4.0
fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_compressor_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_literal_latency_cycles"
max = 13

# outline at RTL freeze: 329.616 x 166.320 um, four partitions in a row with 8.64 um channels, 2:1
[[goal]]
figure = "die_area_um2"
max = 54821.8
