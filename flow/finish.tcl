source flow/setup.tcl
read_db $build/eco.odb

# fill
# Each Vt has its own implant, so every flavor in use needs its own fillers.
set fillers {}
foreach vt $flow_vt {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
source flow/check_supply.tcl
check_supply

# views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list DECAP* FILLER* TAPCELL*] $build/final.v

# parasitics for the views and the hand-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
