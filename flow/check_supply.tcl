proc check_supply {} {
  set block [ord::get_db_block]
  set missing {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] supply pins off their net, first [lrange $missing 0 4]"
  }
  foreach net {VDD VSS} {
    if {[llength [[$block findNet $net] getBTerms]] == 0} {
      error "$net has no block pin"
    }
    check_power_grid -net $net -error_file $::build/grid_$net.rpt
  }
  puts "supply: every supply pin on its net, grid connected"
}
