source checks/flat_design.tcl

if {$mode ne "func"} {
  puts "ERROR the functional clocks run only in func mode"
  exit 2
}
if {"slow" ni $corners} {
  puts "ERROR insertion and skew are measured at the slow corner, which FLAT_CORNERS leaves out"
  exit 2
}
set limits {
  clk_src0 350 80
  clk_src1 350 80
  clk_src2 350 80
  clk_src3 350 80
  clk_core 595 100
}

# late arrival of the rising edge at every flop's clock pin
# Insertion runs from the clock's top-level pin, where the clock is defined
# with no source latency, to the flop, at the slow corner with the late
# derate. RAM clock pins and clock gates are no flops and are left out.
worst_slack -max
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {[string match fake* $cell] || [string match ICG* $cell]} {
    continue
  }
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> corner clock mark]} {
      continue
    }
    if {$corner ne "slow"} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
    if {![dict exists $arrivals $clock $pin] || $latency > [dict get $arrivals $clock $pin]} {
      dict set arrivals $clock $pin $latency
    }
  }
  $paths finish
}

set failed 0
foreach {clock insertion_limit skew_limit} $limits {
  if {![dict exists $arrivals $clock]} {
    puts "ERROR $clock reaches no flop"
    exit 2
  }
  set latencies [dict values [dict get $arrivals $clock]]
  set insertion [tcl::mathfunc::max {*}$latencies]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
  puts [format "%s: %d flops, insertion %.1f to %.1f ps" $clock [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] $insertion]
  foreach {name value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    set figure flat_${name}_$clock
    puts [format "FIGURE %s %.1f" $figure $value]
    if {$value <= $limit} {
      puts [format "PASS %s %.1f ps, within %g ps" $figure $value $limit]
    } else {
      puts [format "FAIL %s %.1f ps, above %g ps" $figure $value $limit]
      set failed 1
    }
  }
}
exit $failed
