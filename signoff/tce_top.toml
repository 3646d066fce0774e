include = ["signoff/tce_top.limits.toml", "signoff/tce_top.power.toml"]
design = "designs/tce_top.json"

[vars]
partition_views = "build/tce_source/views"
partition_gds = "build/tce_source/final.gds"

[files]
synth = "build/tce_top/synth.v"
odb = "build/tce_top/swapped.odb"
gds = "build/tce_top/tce_top.gds"

# power from the four-source part of the workload; its later part drives
# source 0 alone above the drain for the throughput figure
[power]
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/tce_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/tce_top.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/tce_top.sdc"]

# The specification gives no budget to the scan ports or to any port in the scan
# modes, so these are the tester's, and every port has the same driver and load.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "tce_source"
lef = "$partition_views/tce_source.lef"
gds = "$partition_gds"
lib = { slow = "$partition_views/tce_source_SS.lib", typical = "$partition_views/tce_source_TT.lib", fast = "$partition_views/tce_source_FF.lib" }

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_src0_n", "rst_src1_n", "rst_src2_n", "rst_src3_n"]
to = ["u_source0", "u_source1", "u_source2", "u_source3"]
modes = ["func"]
reason = "raw resets wired straight to the partitions, whose own reset synchronizers release them and are checked at the partition's level"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "raw core reset, asserted asynchronously and released by the core reset synchronizer. In test mode the synchronizer is bypassed and the tester drives the reset as data on clk_scan."

[[allow]]
what = "constant_output"
names = [
  "axis_tdata[30]", "axis_tdata[31]", "axis_tdata[32]", "axis_tdata[33]",
  "axis_tdata[34]", "axis_tdata[35]", "axis_tdata[36]", "axis_tdata[37]",
  "axis_tdata[38]", "axis_tdata[39]", "axis_tdata[40]", "axis_tdata[41]",
  "axis_tdata[42]", "axis_tdata[43]", "axis_tdata[44]", "axis_tdata[45]",
  "axis_tdata[46]", "axis_tdata[47]", "axis_tdata[48]", "axis_tdata[49]",
  "axis_tdata[50]", "axis_tdata[51]", "axis_tdata[52]", "axis_tdata[53]",
  "axis_tdata[54]", "axis_tdata[55]", "axis_tdata[56]", "axis_tdata[57]",
  "axis_tdata[58]", "axis_tdata[59]", "axis_tdata[60]", "axis_tdata[61]",
  "axis_tdata[62]", "axis_tdata[63]"
]
reason = "bits 63 to 30 of a beat are zero in the beat format of the specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_core*", "scan_out_core*"]
stage = "layout"
reason = "flops are swapped for scan flops and the top's four core chains are stitched after placement"
