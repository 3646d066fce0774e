source flow/setup.tcl
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# one write pointer bit sent to the far corners of the core and back
set capture [$block findInst {u_async_fifo.u_write_code_sync.stage1\[0\]_reg}]
set input [$capture findITerm D]
set net [$input getNet]
$input disconnect
set core [$block getCoreArea]
set corners [list [list [$core xMax] [$core yMax]] [list [$core xMin] [$core yMax]] [list [$core xMax] [$core yMin]]]
set master [$db findMaster BUFx2_ASAP7_75t_R]
set index 0
foreach corner $corners {
  set buffer [odb::dbInst_create $block $master detour_buffer_$index]
  $buffer setLocation [expr {[lindex $corner 0] - [$master getWidth]}] [expr {min([lindex $corner 1], [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block detour_net_$index]
  [$buffer findITerm Y] connect $net
  incr index
}
$input connect $net
write_db $::env(CHECK_OUT_DB)
