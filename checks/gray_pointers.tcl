source flow/setup.tcl

set database $::env(CHECK_DB)
if {![file exists $database]} {
  puts "ERROR $database not found"
  exit 2
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set ::clock_tree_built 1
read_constraints

# parasitics
# A sign-off SPEF is used when given. Otherwise a routed database is
# extracted, and a placed one is estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef -corner slow $::env(CHECK_SPEF)
  set parasitics "spef $::env(CHECK_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$level: $parasitics, slow corner"

# delay from the launch clock pin to the first synchronizer stage, per bit
set delay_limit_ps 600.0
set spread_limit_ps 150.0
set failed 0
set buses {
  write_pointer u_async_fifo.write_code*_reg u_async_fifo.u_write_code_sync.stage1*_reg
  read_pointer u_async_fifo.read_code*_reg u_async_fifo.u_read_code_sync.stage1*_reg
}
foreach {bus launch capture} $buses {
  # the pattern also matches the flags and next code beside the bus
  set launch_cells {}
  set bit_name "^[string map {. \\. * {\[\d+\]}} $launch]\$"
  foreach cell [get_cells -quiet $launch] {
    if {[regexp $bit_name [string map {\\ {}} [get_full_name $cell]]]} {
      lappend launch_cells $cell
    }
  }
  set capture_pins [get_pins -quiet [list $capture/D]]
  if {[llength $launch_cells] < 2 || [llength $launch_cells] != [llength $capture_pins]} {
    puts "ERROR $level $bus: [llength $launch_cells] launch flops and [llength $capture_pins] synchronizer inputs"
    exit 2
  }
  set delays {}
  foreach pin $capture_pins {
    set ends [find_timing_paths -from $launch_cells -to $pin -path_delay max -corner slow]
    if {[llength $ends] != 1} {
      puts "ERROR $level $bus: no timed path to [get_full_name $pin]"
      exit 2
    }
    set end [lindex $ends 0]
    if {![$end is_path_delay]} {
      puts "ERROR $level $bus: the path to [get_full_name $pin] has no max delay exception"
      exit 2
    }
    set delay [expr {([$end data_arrival_time] - [$end source_clk_latency]) * 1e12}]
    set start [lindex [[$end path] pins] end]
    foreach step [[$end path] pins] {
      if {[$step instance] in $launch_cells} {
        set start $step
      }
    }
    puts [format "%s %s: %s to %s %.1f ps" $level $bus [get_full_name $start] [get_full_name $pin] $delay]
    lappend delays $delay
  }

  set worst [tcl::mathfunc::max {*}$delays]
  set spread [expr {$worst - [tcl::mathfunc::min {*}$delays]}]
  foreach {name value limit} [list delay $worst $delay_limit_ps spread $spread $spread_limit_ps] {
    set figure gray_${bus}_${name}_$level
    puts [format "FIGURE %s %.1f" $figure $value]
    if {$value < $limit} {
      puts [format "PASS %s %.1f ps, under %g ps" $figure $value $limit]
    } else {
      puts [format "FAIL %s %.1f ps, above %g ps" $figure $value $limit]
      set failed 1
    }
  }
}
exit $failed
