source flow/setup.tcl
read_db $build/place.odb

# constraints that match nothing
# Each object query of the sdc is wrapped so that an empty match is counted.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command sta_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [sta_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_constraints
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command {}
  rename sta_$command $command
}

set failures {}
foreach query $unmatched {
  lappend failures "matches nothing: $query"
}

# unconstrained endpoints
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend failures "[lindex $error 0] [lrange $error 1 5]"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend failures "macro [$macro getName] not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$macro getName] outside the core"
  }
  if {[$macro getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro [$macro getName] rotated to [$macro getOrient]"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < [$macro getName]} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# cells legal
if {[catch {check_placement -verbose -report_file_name $build/check_placement.rpt} message]} {
  lappend failures "illegal placement: $message"
}

# supplies
source flow/check_supply.tcl
if {[catch check_supply message]} {
  lappend failures $message
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "placed check: [llength $failures] failures"
}
puts "placed check: constraints match, every endpoint constrained, [llength $macros] macros legal, supplies connected"
