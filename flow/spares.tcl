source flow/setup.tcl
read_db $::env(SPARES_START)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# The fill is placed again at the end, around the spares.
remove_fillers

set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

set routing_layers $::env(SPARES_ROUTING_LAYERS)
set_routing_layers -signal $routing_layers -clock $routing_layers
set_global_routing_layer_adjustment $routing_layers 0.25
global_route -start_incremental

# logic cells and clock domains
proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc microns {dbu} {
  return [ord::dbu_to_microns [expr {round($dbu)}]]
}

# The top's logic lies south of the partitions. Its north strip holds only the
# port buffers, which get no group.
set region_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tce_source"} {
    set region_top [expr {min($region_top, [[$inst getBBox] yMin])}]
  }
}
set logic {}
foreach inst [$block getInsts] {
  if {[logic_cell $inst] && [lindex [centre $inst] 1] < $region_top} {
    lappend logic $inst
  }
}

# The strip domain is the one whose registers fill a strip of their own (the
# partition's clk_core read side), and it gets its own row of groups.
set domain_of {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach register [all_registers -clock $clock -cells] {
    dict set domain_of [[sta::sta_to_db_inst $register] getName] $name
  }
}
set strip_domain $::env(SPARES_STRIP_DOMAIN)
set strip_box {}
if {$strip_domain ne ""} {
  set x_low 1e12
  set y_low 1e12
  set x_high -1e12
  set y_high -1e12
  dict for {name clock} $domain_of {
    if {$clock ne $strip_domain} {
      continue
    }
    set box [[$block findInst $name] getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  if {$x_high < $x_low} {
    error "spares: no register of $strip_domain"
  }
  set strip_box [list $x_low $y_low $x_high $y_high]
  puts [format "spares: %s strip %.2f to %.2f um in x, %.2f to %.2f um in y" $strip_domain \
    [microns $x_low] [microns $x_high] [microns $y_low] [microns $y_high]]
}

proc in_strip {point} {
  if {$::strip_box eq ""} {
    return 0
  }
  lassign $::strip_box x_low y_low x_high y_high
  lassign $point x y
  return [expr {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high}]
}

# group places
# The area is cut into tiles of a fixed pitch, and each tile with enough
# logic gets a group at the centre of its logic cells, so that no group lands
# in a channel, a RAM halo or a gap between RAMs. The strip is cut along x
# only.
lassign $::env(SPARES_PITCH) pitch_x pitch_y
set pitch_x [ord::microns_to_dbu $pitch_x]
set pitch_y [ord::microns_to_dbu $pitch_y]
set strip_pitch [ord::microns_to_dbu $::env(SPARES_STRIP_PITCH)]
set least $::env(SPARES_LEAST_CELLS)
set core [$block getCoreArea]
set tiles {}
set registers_in {}
foreach inst $logic {
  set point [centre $inst]
  lassign $point x y
  if {[in_strip $point]} {
    set key [list strip [expr {int(($x - [$core xMin]) / $strip_pitch)}] 0]
  } else {
    set key [list main [expr {int(($x - [$core xMin]) / $pitch_x)}] [expr {int(($y - [$core yMin]) / $pitch_y)}]]
  }
  dict lappend tiles $key $point
  set name [$inst getName]
  if {[dict exists $domain_of $name]} {
    dict incr registers_in [list $key [dict get $domain_of $name]]
  }
}
set places {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  set points [dict get $tiles $key]
  if {[llength $points] < $least} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  # the flop serves the tile's most common domain, and the strip's its own
  set domain $strip_domain
  if {[lindex $key 0] eq "main"} {
    set most 0
    foreach entry [dict keys $registers_in] {
      lassign $entry tile clock
      if {$tile eq $key && [dict get $registers_in $entry] > $most} {
        set most [dict get $registers_in $entry]
        set domain $clock
      }
    }
  }
  lappend places [list $domain [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# group contents
# Inputs are tied low by the group's TIELO, whose net a metal-only change can
# cut back, and the TIEHI waits unconnected for a pin that must be re-tied
# high. Outputs stay open. The flop's clock is tied too, so that it adds no
# load to the signed-off trees.
set flavour [vt_tag [lindex $::env(SPARES_VT) 0]]
set contents {
  TIELOx1 tie_lo TIEHIx1 tie_hi
  INVx2 inv_0 INVx2 inv_1 BUFx2 buf_0 BUFx4 buf_1
  NAND2x1 nand2_0 NAND2x1 nand2_1 NOR2x1 nor2_0 NOR2x1 nor2_1
  AOI21x1 aoi21 OAI21x1 oai21 AOI22x1 aoi22 OAI22x1 oai22
  XOR2x1 xor2 XNOR2x1 xnor2 SDFHx1 flop
}

set spares {}
set group_of {}
set tie_nets {}
set index 0
foreach place $places {
  lassign $place domain x y
  set group [format "spare_g%02d" $index]
  set low_net [odb::dbNet_create $block ${group}_lo]
  lappend tie_nets $low_net
  foreach {base role} $contents {
    set master [$db findMaster ${base}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "spares: ${base}_ASAP7_75t_$flavour not found"
    }
    set inst [odb::dbInst_create $block $master ${group}_$role]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {$role eq "tie_lo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $low_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low_net
      }
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend spares $inst
    dict set group_of [$inst getName] $group
  }
  incr index
}
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
puts [format "spares: %d groups, %d cells, %.2f um2" [llength $places] [llength $spares] \
  [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]]

# legal sites around each group's centre with every release cell held
foreach inst [$block getInsts] {
  if {![dict exists $group_of [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# groups as placed
set groups {}
set index 0
foreach place $places {
  set group [format "spare_g%02d" $index]
  set sum_x 0.0
  set sum_y 0.0
  set members [lsearch -all -inline -glob [lmap inst $spares {$inst getName}] ${group}_*]
  foreach name $members {
    lassign [centre [$block findInst $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set groups $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] [lindex $place 0]]
  incr index
}

# reach: the farthest logic cell from its nearest group
set farthest 0.0
set farthest_cell ""
foreach inst $logic {
  lassign [centre $inst] x y
  set nearest 1e18
  dict for {group place} $groups {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
set reach [microns $farthest]
puts [format "spares: every one of %d logic cells has a group within %.1f um (farthest %s)" \
  [llength $logic] $reach $farthest_cell]
if {$reach > $::env(SPARES_REACH)} {
  error "spares: reach $reach um is over the planned $::env(SPARES_REACH) um"
}

# inventory
set file [open $build/spares.csv w]
puts $file "instance,cell,x_um,y_um,group,domain,tied_low,open"
foreach inst $spares {
  set name [$inst getName]
  set group [dict get $group_of $name]
  lassign [$inst getLocation] x y
  set tied {}
  set open {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] ne "NULL" && [$mterm getIoType] eq "INPUT"} {
      lappend tied [$mterm getName]
    } elseif {[$iterm getNet] eq "NULL"} {
      lappend open [$mterm getName]
    }
  }
  set domain [expr {[string match SDF* [[$inst getMaster] getName]] ? [lindex [dict get $groups $group] 2] : ""}]
  puts $file [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s" $name [[$inst getMaster] getName] \
    [microns $x] [microns $y] $group $domain [join $tied " "] [join $open " "]]
}
close $file
dict for {group place} $groups {
  lassign $place x y domain
  puts [format "spares: %s at %.2f %.2f um, flop for %s" $group [microns $x] [microns $y] $domain]
}

# wiring of the tie nets only
puts "spares: [llength $tie_nets] tie nets to route"

# nets routed again
# On the routed database read back, the detailed router can stop with
# DRT-1231 on a pin that the stage did not touch, one that its old wiring
# leaves without an access point. make then runs the stage again with those
# pins listed, and their nets lose their wires and are routed within their
# old guides.
if {[info exists ::env(SPARES_REROUTE_PINS)]} {
  # names keep the backslashes of escaped brackets, so the list is split on
  # spaces and never read as a Tcl list
  foreach pin_name [split $::env(SPARES_REROUTE_PINS) " "] {
    if {$pin_name eq ""} {
      continue
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "spares: no instance for $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "spares: [$net getName] routed again, for $pin_name"
  }
}
global_route -end_incremental -congestion_report_file $build/spares_congestion.rpt

# The clock root nets' double spacing is taken off while routing, as in the
# eco stages, since it leaves pins near the roots without access.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "spares: non-default rule off [expr {[llength $rules] / 2}] nets while routing"
detailed_route -output_drc $build/spares_drc.rpt -droute_end_iter 30 -verbose 1
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

# fill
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

# A later repair must leave the gates alone. The flops stay free, since a
# flop marked so stops the tree builder. The mark comes after the supplies are
# connected, because global_connect skips a marked cell.
foreach inst $spares {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

foreach name [split $::env(SPARES_OUT)] {
  switch -glob $name {
    *.odb { write_db $name }
    *.def { write_def $name }
    *.v { write_verilog -remove_cells [list DECAP* FILLER* TAPCELL*] $name }
  }
}
