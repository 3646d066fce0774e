source flow/setup.tcl
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# unstitched scan inputs
# Until the chains are stitched by location after global placement, each scan
# input takes its own flop's output. That costs no cell, and shift timing
# sees a one-flop chain at every flop.
set vt [vt_tag [lindex $flow_vt 0]]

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
    # swapMaster needs equal pin lists, so the scan flop is built afresh under the same name
    set name [$inst getName]
    set nets [lmap term {D CLK QN} {[$inst findITerm $term] getNet}]
    if {[lindex $nets 2] eq "NULL"} {
      lset nets 2 [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
    foreach term {D CLK QN} net $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $term] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [lindex $nets 2]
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
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
      [$inst findITerm QN] connect $output
    }
    [$mux findITerm B2] connect $output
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
