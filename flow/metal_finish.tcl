source flow/setup.tcl
read_physical
read_def $build/metal_final.def

# The fill, supplies and cells are those of the start database, so nothing is
# placed or connected here.
check_placement -verbose
source flow/check_supply.tcl
check_supply

# DEF carries no dont_touch, so the spare gates get theirs back, as the spare
# stage left them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list DECAP* FILLER* TAPCELL*] $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
