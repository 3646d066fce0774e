source flow/setup.tcl
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# unstitched scan inputs
# Chains are stitched by location after global placement. Until then every
# scan input is tied low, and repair_tie_fanout spreads the tie cells.
set vt [vt_tag [lindex $flow_vt 0]]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$vt] scan_tie_low]
set tie_low [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_low

# mux select for flops with an asynchronous clear
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] scan_en_inverter]
set scan_enable_n [odb::dbNet_create $block scan_en_n]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_n

# flop swap
set swapped 0
set muxed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    $inst swapMaster [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $tie_low
    incr swapped
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(\w+)$} $master -> flavor]} {
    # no scan flop has an asynchronous clear, so the scan data enters through a mux
    set name [$inst getName]
    set data [$inst findITerm D]
    set functional [$data getNet]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$flavor] ${name}_scan_mux]
    set muxed_net [odb::dbNet_create $block ${name}_scan_d]
    $data disconnect
    $data connect $muxed_net
    [$mux findITerm A1] connect $scan_enable_n
    [$mux findITerm A2] connect $functional
    [$mux findITerm B1] connect $scan_enable
    [$mux findITerm B2] connect $tie_low
    [$mux findITerm Y] connect $muxed_net
    incr muxed
  }
}

# leftover flops and clock gates
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] || [string match DFFLQ* $master]} {
    error "[$inst getName] ($master) has no scan flop"
  }
  if {[string match ICG* $master]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne "scan_en"} {
      error "clock gate [$inst getName] has its test enable off scan_en"
    }
  }
}
puts "scan: $swapped flops swapped, $muxed flops with a clear muxed"

global_connect
source flow/check_supply.tcl
check_supply

write_db $build/scan.odb
