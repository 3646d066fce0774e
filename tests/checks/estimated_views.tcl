source flow/setup.tcl
read_db $::env(CHECK_SOURCE_DB)
set out $::env(CHECK_OUT)
file mkdir $out/layout $out/parasitics

# the layout of a sign-off run, with placement estimates in place of extraction
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
write_verilog -remove_cells [list DECAP* FILLER* TAPCELL*] $out/layout/final.v
estimate_parasitics -placement -spef_file $out/parasitics/estimate.spef
foreach corner {slow fast} {
  file rename -force $out/parasitics/estimate_$corner.spef $out/parasitics/$corner.spef
}
