source checks/flat_design.tcl

set failed 0
foreach {check corner} {setup slow hold slow hold fast} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set wns [worst_slack -$side -corner $corner]
  set tns [total_negative_slack -$side -corner $corner]
  if {![string is double -strict $wns] || abs($wns) > 1e6} {
    puts "ERROR flat $check $mode $corner: no timed path"
    exit 2
  }
  report_checks -path_delay $side -corner $corner -group_path_count 20 -fields {slew cap fanout} \
    > $reports/flat_${check}_${mode}_$corner.rpt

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
exit $failed
