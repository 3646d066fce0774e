source checks/flat_design.tcl

set checks {}
foreach check {setup hold} {
  foreach corner $corners {
    lappend checks $check $corner
  }
}

set failed 0
foreach {check corner} $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set wns [worst_slack -$side -corner $corner]
  set tns [total_negative_slack -$side -corner $corner]
  if {![string is double -strict $wns] || abs($wns) > 1e6} {
    puts "ERROR flat $check $mode $corner: no timed path"
    exit 2
  }
  report_checks -path_delay $side -corner $corner -group_path_count 20 -fields {slew cap fanout} \
    > $reports/flat_${check}_${mode}_$corner.rpt

  # endpoints under 3 ps
  sta::redirect_string_begin
  report_checks -path_delay $side -corner $corner -slack_max 3 -group_path_count 100000 \
    -endpoint_path_count 1 -format end
  set thin [sta::redirect_string_end]
  write_file $reports/flat_thin_${check}_${mode}_$corner.rpt $thin
  set count [llength [lsearch -all -regexp [split $thin \n] {\s[-\d.]+ \((MET|VIOLATED)\)$}]]
  puts [format "FIGURE flat_%s_endpoints_under_3ps_%s_%s %d" $check $mode $corner $count]

  set figure flat_${check}_wns_${mode}_$corner
  puts [format "FIGURE %s %.1f" $figure $wns]
  puts [format "FIGURE flat_%s_tns_%s_%s %.1f" $check $mode $corner $tns]
  if {$wns >= 0} {
    puts [format "PASS %s %.1f ps, TNS %.1f ps" $figure $wns $tns]
  } else {
    puts [format "FAIL %s %.1f ps, TNS %.1f ps" $figure $wns $tns]
    set failed 1
  }
}
# scan clock at the partitions' input registers
# The top times the source-side ports from the mean clk_scan arrival over its
# registers, and the partition's input registers take the clock later.
if {$mode ne "func"} {
  foreach corner $corners {
    set reference [mean_clock_arrival clk_scan $corner]
    foreach partition [lsort [lmap instance $partitions {get_full_name $instance}]] {
      set times {}
      foreach pin [get_pins $partition/u_record_decoder.record*_reg/CLK] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrivals clk_scan $corner]} {
          lappend times [sta::time_sta_ui [dict get $arrivals clk_scan $corner]]
        }
      }
      if {![llength $times]} {
        puts "ERROR no clk_scan arrival at the input registers of $partition"
        exit 2
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "flat %s %s: clk_scan mean %.1f ps over all registers, %.1f ps at %d input registers of %s (%+.1f ps)" \
        $mode $corner $reference $mean [llength $times] $partition [expr {$mean - $reference}]]
    }
  }
}
exit $failed
