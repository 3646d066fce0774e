source flow/setup.tcl
read_db $build/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set vt [vt_tag [lindex $flow_vt 0]]
set chain_count 4

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock root of a flop: back through clock gates, buffers and inverters
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# net behind any repair buffers
proc source_net {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan elements
# A flop with an asynchronous clear takes its scan data through the mux that
# scan insertion put in front of it.
set elements {}
set second_stages {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set scan_input [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    set mux [$block findInst ${name}_scan_mux]
    if {$mux eq "NULL"} {
      error "$name has no scan mux"
    }
    set scan_input [$mux findITerm B2]
  } else {
    continue
  }
  # scan insertion left every scan input on its own flop's output
  if {[source_net [$scan_input getNet]] ne [[$inst findITerm QN] getNet]} {
    error "$name has its scan input off its own output, so the chains are stitched already"
  }
  set element [list $inst $scan_input [clock_root $inst]]
  if {[regexp {sync\.stage2_reg$} $name]} {
    dict set second_stages $name $element
  } else {
    lappend elements $element
  }
}

# order by location
# Flops behind one clock gate share a branch of the tree, so they are kept
# together and placed in the order at their centre. Hops between branches are
# few then, and few hold buffers are needed on the scan inputs.
set groups {}
foreach element $elements {
  set inst [lindex $element 0]
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    dict lappend groups [$net getName] $element
  } else {
    dict lappend groups [$inst getName] $element
  }
}
set items {}
dict for {key members} $groups {
  set x 0
  set y 0
  foreach element $members {
    lassign [centre [lindex $element 0]] element_x element_y
    incr x $element_x
    incr y $element_y
  }
  lappend items [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $members]
}

# items in count order, cut where the flop count passes each share
proc split_by_count {items parts} {
  set total 0
  foreach item $items {
    incr total [llength [lindex $item 2]]
  }
  set pieces {}
  set piece {}
  set count 0
  foreach item $items {
    lappend piece $item
    incr count [llength [lindex $item 2]]
    if {$count >= ([llength $pieces] + 1) * $total / $parts && [llength $pieces] < $parts - 1} {
      lappend pieces $piece
      set piece {}
    }
  }
  lappend pieces $piece
  return $pieces
}

# The chains take equal bands from north to south. Each band is cut into four
# rows that alternate in direction, so that a chain starts and ends at the west
# edge beside its ports.
set items [lsort -real -decreasing -index 1 $items]
set chains {}
foreach band [split_by_count $items $chain_count] {
  set ordered {}
  set row 0
  foreach members [split_by_count [lsort -real -index 1 -decreasing $band] 4] {
    set members [lsort -real -index 0 $members]
    if {$row % 2} {
      set members [lreverse $members]
    }
    foreach item $members {
      set group [lsort -command {apply {{a b} {
        expr {[lindex [centre [lindex $a 0]] 0] - [lindex [centre [lindex $b 0]] 0]}
      }}} [lindex $item 2]]
      if {$row % 2} {
        set group [lreverse $group]
      }
      lappend ordered {*}$group
    }
    incr row
  }

  # a synchronizer's second stage follows its first, so that the first stage
  # feeds nothing but the next flop and no chain ends on it
  set chain_elements {}
  foreach element $ordered {
    lappend chain_elements $element
    set name [[lindex $element 0] getName]
    if {[regexp {^(.*sync)\.stage1_reg$} $name -> prefix]} {
      set second ${prefix}.stage2_reg
      if {![dict exists $second_stages $second]} {
        error "$name has no second stage"
      }
      lappend chain_elements [dict get $second_stages $second]
      dict unset second_stages $second
    }
  }
  lappend chains $chain_elements
}
if {[dict size $second_stages]} {
  error "second stages without a first: [dict keys $second_stages]"
}

# ports, whose bits synthesis named with escaped brackets
proc find_port {name bit} {
  foreach candidate [list "$name\\\[$bit\\\]" "$name\[$bit\]"] {
    set bterm [$::block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "no port $name\[$bit\]"
}

# port buffers
proc port_buffer {name input output bterm} {
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_$::vt] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitch
set lockups 0
set chain 0
foreach chain_elements $chains {
  set bterm [find_port scan_in_core $chain]
  set port_net [$bterm getNet]
  set previous_net [odb::dbNet_create $block scan_in_core_${chain}_buffered]
  port_buffer scan_in_core_${chain}_buffer $port_net $previous_net $bterm
  set previous_root ""
  set previous_clock NULL
  foreach element $chain_elements {
    lassign $element inst scan_input root
    # a lockup latch where the chain changes clock, open while the launching clock is low
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] scan_lockup_${chain}_$lockups]
      set latched [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $latched
      lassign [centre $inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latched
      incr lockups
    }
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_root $root
    set previous_clock [[$inst findITerm CLK] getNet]
  }

  # the port was tied low until now
  set bterm [find_port scan_out_core $chain]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous_net
    set tie [driver_of $tie_net]
  } else {
    set tie $driver
    if {$tie ne "NULL"} {
      set tie_net [odb::dbNet_create $block scan_out_core_${chain}_tie]
      $tie disconnect
      $tie connect $tie_net
    }
    port_buffer scan_out_core_${chain}_buffer $previous_net $port_net $bterm
  }
  if {$tie ne "NULL"} {
    if {![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      error "scan_out_core\[$chain\] is driven by [[$tie getInst] getName]"
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  set last [[lindex $chain_elements end 0] getName]
  puts [format "scan: chain %d, %d flops, %s to %s" $chain [llength $chain_elements] \
    [[lindex $chain_elements 0 0] getName] $last]
  incr chain
}
puts "scan: $lockups lockup latches"

# no flop may still feed its own scan input
foreach chain_elements $chains {
  foreach element $chain_elements {
    lassign $element inst scan_input
    if {[source_net [$scan_input getNet]] eq [[$inst findITerm QN] getNet]} {
      error "[$inst getName] is not stitched"
    }
  }
}

detailed_placement
check_placement -verbose
global_connect
source flow/check_supply.tcl
check_supply

write_db $build/chains.odb
