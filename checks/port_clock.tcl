set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set level $::env(PORT_CLOCK_LEVEL)
set signoff_out $::env(PORT_CLOCK_SIGNOFF)
set platform $::env(PLATFORM_DIR)

# corners that sign-off extracted
# SS and FF are required; TT is reported where its parasitics exist.
set corners {}
foreach corner {SS TT FF} {
  if {[file exists $signoff_out/parasitics/$corner.spef]} {
    lappend corners $corner
  } elseif {$corner ne "TT"} {
    puts "ERROR $signoff_out/parasitics/$corner.spef not found"
    exit 2
  }
}
if {![file exists $signoff_out/layout/final.odb]} {
  puts "ERROR $signoff_out/layout/final.odb not found"
  exit 2
}

# libraries by corner
define_corners {*}$corners
foreach corner $corners {
  set cell_libs [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_{L,R,SL}VT_${corner}_nldm_2\[12\]*.lib]
  if {[llength $cell_libs] != 15} {
    puts "ERROR [llength $cell_libs] $corner cell libraries in $::env(LIB_DIR), 15 expected"
    exit 2
  }
  foreach lib $cell_libs {
    read_liberty -corner $corner $lib
  }
  if {$level eq "tce_top"} {
    foreach ram {fakeram_256x64 fakeregfile_128x64} {
      read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
    }
    read_liberty -corner $corner $::env(PORT_CLOCK_PARTITION_VIEWS)/tce_source_$corner.lib
  }
}

read_db $signoff_out/layout/final.odb
foreach corner $corners {
  read_spef -corner $corner $signoff_out/parasitics/$corner.spef
}

# constraints as sign-off reads them, after the tree
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_MODE func
# A named corner makes the top's SDC tie scan_en low, as it is in sign-off.
set ::env(SIGNOFF_CORNER) SS
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# mean arrival at a group of registers
# The latencies are the helper's own, midway between early and late at each
# register's active edge, so the figures compare with the SDC's reference.
proc report_group {label clock registers} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    puts "ERROR $clock reaches no register"
    exit 2
  }
  set found {}
  foreach pin [get_pins -of_objects $registers] {
    if {[dict exists $latencies $clock $pin]} {
      dict for {corner time} [dict get $latencies $clock $pin] {
        dict lappend found $corner $time
      }
    }
  }
  if {![dict size $found]} {
    puts "ERROR $label: no register on $clock"
    exit 2
  }
  set every {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {corner time} $corners {
      dict lappend every $corner $time
    }
  }
  foreach corner $::corners {
    set times [dict get $found $corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set reference [mean_clock_arrival $clock $corner]
    set all [dict get $every $corner]
    puts [format "%s %s %s: %d registers, mean %s ps, %s to %s ps (spread %s ps)" \
      $label $clock $corner [llength $times] [ps $mean] [ps $low] [ps $high] [ps [expr {$high - $low}]]]
    puts [format "all %s %s: %d registers, mean %.1f ps, %s to %s ps" $clock $corner [llength $all] $reference \
      [ps [tcl::mathfunc::min {*}$all]] [ps [tcl::mathfunc::max {*}$all]]]
    puts [format "FIGURE port_clock_%s_%s_%s_ps %s" $label $clock $corner [ps $mean]]
    puts [format "FIGURE port_clock_%s_%s_%s_spread_ps %s" $label $clock $corner [ps [expr {$high - $low}]]]
  }
}

# registers at the ports
if {$level eq "tce_top"} {
  set launch [get_fanin -flat -to [get_ports {axis_tdata* axis_tvalid}] -startpoints_only -only_cells]
  set capture [get_fanout -flat -from [get_ports axis_tready] -endpoints_only -only_cells]
  report_group axis clk_core [concat $launch $capture]

  # source clock from the top pin to each partition's clk_src pin
  foreach source {0 1 2 3} {
    set pin [get_pins u_source$source/clk_src]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk_src$source]} {
      puts "ERROR clk_src$source does not reach u_source$source/clk_src"
      exit 2
    }
    foreach corner $corners {
      set time [dict get $arrivals clk_src$source $corner]
      puts [format "partition pin u_source%d/clk_src %s: %s ps from the clk_src%d pin" $source $corner [ps $time] $source]
      puts [format "FIGURE port_clock_partition_pin_clk_src%d_%s_ps %s" $source $corner [ps $time]]
    }
  }
} else {
  set trace [get_fanout -flat -from [get_ports {trace_valid trace_data*}] -endpoints_only -only_cells]
  report_group trace clk_src $trace
}
