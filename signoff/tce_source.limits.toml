# Batuque-TCE source partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 22,000 cells, as a ceiling
cells = 44000

[timing]
# gray pointer buses and every other crossing: under 600 ps from launch to synchronizer
max_delay_ns = 0.6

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
name = ["trace_*"]
modes = ["func"]
input_ns = [0.0, 0.375]

[limits]
# 3% per rail, shared: 0.75% inside each partition, 2.25% at the top
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 71.604 x 71.820 um, the scan-inserted cell area at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 5142.6
