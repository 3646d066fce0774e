source flow/setup.tcl
read_db $build/routed.odb

# fill
# Rows hold cells of both flavours, and the filler of each must be offered.
set fillers {}
foreach flavor $flow_vt {
  set vt [vt_tag $flavor]
  lappend fillers DECAPx10_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt \
    DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
source flow/check_supply.tcl
check_supply

# ports
# Synthesis named the bits of bus ports trace0_data\[0\] and so on, which does
# not match the RTL's buses in a netlist written from here, so each port and its
# net take the plain bus-bit name.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string first "\\\[" $name] < 0} {
    continue
  }
  set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
  set net [$bterm getNet]
  if {[$net getName] eq $name} {
    $net rename $plain
  }
  $bterm rename $plain
}

# views
write_db $build/filled.odb
write_def $build/filled.def
write_verilog -remove_cells [list DECAP* FILLER* TAPCELL*] $build/filled.v
