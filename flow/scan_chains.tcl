source flow/setup.tcl
read_db $build/place.odb
read_constraints
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set vt [vt_tag [lindex $flow_vt 0]]

# domains, each as clock root, scan input port, scan output port and chain count
set domains {}
foreach entry [split [string trim $::env(SCAN_CHAINS)]] {
  lassign [split $entry :] root scan_in scan_out count
  dict set domains $root [list $scan_in $scan_out $count]
}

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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan elements
# A flop with an asynchronous clear takes its scan data through the mux that
# scan insertion put in front of it. The branch is the clock net of the flop's
# clock gate, or the root for an ungated flop.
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
  set root [clock_root $inst]
  if {![dict exists $domains $root]} {
    error "$name is clocked from $root, which has no chains"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [driver_of $clock_net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set branch [$clock_net getName]
  } else {
    set branch $root
  }
  set element [list $inst $scan_input $root $branch]
  if {[regexp {sync\.(stage2|q)(\\\[[0-9]+\\\])?_reg$} $name]} {
    dict set second_stages $name $element
  } else {
    dict lappend elements $root $element
  }
}

# ports, whose bits synthesis named with escaped brackets
proc find_port {name count index} {
  if {$count == 1} {
    set candidates [list $name]
  } else {
    set candidates [list "$name\\\[$index\\\]" "$name\[$index\]"]
  }
  foreach candidate $candidates {
    set bterm [$::block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "no port $name\[$index\]"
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

# points in rows, each row the other way from the last, from the given edge
# The row count that keeps the sum of hops least in a box of width w and
# height h with n points is about sqrt(n h / 3 w).
proc serpentine {points from_north} {
  if {[llength $points] < 2} {
    return $points
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set rows [expr {max(1, round(sqrt([llength $points] * $height / (3.0 * $width))))}]
  set order [expr {$from_north ? "-decreasing" : "-increasing"}]
  set ordered {}
  set row 0
  foreach members [split_by_count [lsort -real -index 1 $order $points] $rows] {
    set members [lsort -real -index 0 $members]
    if {$row % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    incr row
  }
  return $ordered
}

# the flops of one clock branch as a serpentine of their own, begun at the
# corner nearest the last flop of the chain
proc branch_order {group last_x last_y} {
  set points [lmap element $group {list {*}[centre [lindex $element 0]] [list $element]}]
  set best {}
  set best_distance inf
  foreach from_north {0 1} {
    set ordered [serpentine $points $from_north]
    foreach candidate [list $ordered [lreverse $ordered]] {
      lassign [lindex $candidate 0] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return [concat {*}[lmap point $best {lindex $point 2}]]
}

# order by location
# The flops of one clock gate share a branch of the tree and stay together,
# so that lockup latches are few. Each chain takes an equal stripe of its
# domain from west to east and runs a loop in it: away from its ports in the
# west half and back in the east half.
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set chains {}
dict for {root members} $elements {
  lassign [dict get $domains $root] scan_in scan_out count
  set grouped {}
  foreach element $members {
    if {[lindex $element 3] ne $root} {
      dict lappend grouped [lindex $element 3] $element
    } else {
      dict lappend grouped [[lindex $element 0] getName] $element
    }
  }
  set items {}
  dict for {key group} $grouped {
    set x 0
    set y 0
    foreach element $group {
      lassign [centre [lindex $element 0]] element_x element_y
      incr x $element_x
      incr y $element_y
    }
    lappend items [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}] $group]
  }

  set port_box [[find_port $scan_in $count 0] getBBox]
  set north [expr {([$port_box yMin] + [$port_box yMax]) / 2 > $die_middle}]
  set index 0
  foreach stripe [split_by_count [lsort -real -index 0 $items] $count] {
    lassign [split_by_count [lsort -real -index 0 $stripe] 2] west east
    set last_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set last_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set ordered {}
    foreach item [concat [serpentine $west $north] [serpentine $east [expr {!$north}]]] {
      set group [branch_order [lindex $item 2] $last_x $last_y]
      lappend ordered {*}$group
      lassign [centre [lindex $group end 0]] last_x last_y
    }

    # a synchronizer's second stage follows its first, so that the first stage
    # feeds nothing but the next flop and no chain ends on it
    set chain_elements {}
    foreach element $ordered {
      lappend chain_elements $element
      set name [[lindex $element 0] getName]
      if {[regexp {^(.*sync)\.stage1(\\\[[0-9]+\\\])?_reg$} $name -> prefix bit]} {
        set found 0
        foreach second [list ${prefix}.stage2${bit}_reg ${prefix}.q${bit}_reg] {
          if {[dict exists $second_stages $second]} {
            lappend chain_elements [dict get $second_stages $second]
            dict unset second_stages $second
            set found 1
            break
          }
        }
        if {!$found} {
          error "$name has no second stage"
        }
      }
    }
    lappend chains [list $root $scan_in $scan_out $count $index $chain_elements]
    incr index
  }
}
if {[dict size $second_stages]} {
  error "second stages without a first: [dict keys $second_stages]"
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
# A lockup latch goes in wherever the chain passes from one branch of the
# tree to another. It is clocked with the launching flop and open while that
# clock is low, so the next flop sees new scan data half a cycle after the
# launch whatever the skew between the branches.
set lockups 0
foreach chain $chains {
  lassign $chain root scan_in scan_out count index chain_elements
  set tag [expr {$count == 1 ? $scan_in : "${scan_in}_$index"}]
  set bterm [find_port $scan_in $count $index]
  set port_net [$bterm getNet]
  set previous_net [odb::dbNet_create $block ${tag}_buffered]
  port_buffer ${tag}_buffer $port_net $previous_net $bterm
  set previous_branch ""
  set previous_clock NULL
  set chain_lockups 0
  foreach element $chain_elements {
    lassign $element inst scan_input root branch
    if {$previous_branch ne "" && $branch ne $previous_branch} {
      set name scan_lockup_${tag}_$chain_lockups
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] $name]
      set latched [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm Q] connect $latched
      lassign [centre $inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latched
      incr chain_lockups
    }
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_branch $branch
    set previous_clock [[$inst findITerm CLK] getNet]
  }

  # the port was tied low until now, through the buffer that buffer_ports put on it
  set bterm [find_port $scan_out $count $index]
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
      set tie_net [odb::dbNet_create $block ${scan_out}_${index}_tie]
      $tie disconnect
      $tie connect $tie_net
    }
    port_buffer ${scan_out}_${index}_buffer $previous_net $port_net $bterm
  }
  if {$tie ne "NULL"} {
    if {![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      error "[$bterm getName] is driven by [[$tie getInst] getName]"
    }
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }

  puts [format "scan: chain %s, %d flops, %d lockup latches, %s to %s" [$bterm getName] \
    [llength $chain_elements] $chain_lockups [[lindex $chain_elements 0 0] getName] \
    [[lindex $chain_elements end 0] getName]]
  incr lockups $chain_lockups
}
puts "scan: [llength $chains] chains, $lockups lockup latches"

# no flop may still feed its own scan input
foreach chain $chains {
  foreach element [lindex $chain 5] {
    lassign $element inst scan_input
    if {[$scan_input getNet] eq [[$inst findITerm QN] getNet]} {
      error "[$inst getName] is not stitched"
    }
  }
}

# legalize, then buffer the long hops of the chains
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
source flow/check_supply.tcl
check_supply

write_db $build/chains.odb
