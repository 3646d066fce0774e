source flow/setup.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Each M6 pair is 1.08 um wide and one pair falls in the north strip above the partitions,
# whose rails have no other way up.
set strip_pair [expr {$die_height - 1.62 - 5.4 * floor(($die_height - 1.62) / 5.4)}]

# bump sites
# The SoC's bumps stand at 43.2 um for each rail, VSS half a pitch from VDD in both
# directions, centred on the bucket RAMs, which are the densest load. The M9 pitch is a
# third of the bump pitch, so that a VDD strap runs a quarter pitch west of the bucket
# row's centre and a VSS strap a quarter pitch east of it.
set bump_pitch 43.2
set bucket_x_edges {}
set bucket_y_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend bucket_x_edges [$box xMin] [$box xMax]
    lappend bucket_y_edges [$box yMin] [$box yMax]
  }
}
if {[llength $bucket_x_edges] == 0} {
  error "no bucket RAM to centre the bumps on"
}
set bucket_x [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$bucket_x_edges] + [tcl::mathfunc::max {*}$bucket_x_edges]) / 2}]]
set bucket_y [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$bucket_y_edges] + [tcl::mathfunc::max {*}$bucket_y_edges]) / 2}]]

set core [$block getCoreArea]
set core_x_low [ord::dbu_to_microns [$core xMin]]
set core_y_low [ord::dbu_to_microns [$core yMin]]
set core_x_high [ord::dbu_to_microns [$core xMax]]
set core_y_high [ord::dbu_to_microns [$core yMax]]
set m9_pitch [expr {$bump_pitch / 3.0}]
set m9_offset [expr {fmod($bucket_x - $bump_pitch / 4.0 - $core_x_low, $m9_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.792 -pitch 5.4 \
  -offset [expr {$strip_pair - 0.144}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
# M8 pairs every 5.4 um carry the bucket RAMs' current sideways to the nearest bump
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.2
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing [expr {$m9_pitch / 2.0 - 2.0}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 and V8 arrays break the cut spacing rules of the kit's deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: the core grid's M7 straps drop onto their M6 straps
define_pdn_grid -name partitions -macro -cells tce_source -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# RAMs: dense M5 across their M4 supply pins, M6 up to the core grid's M7
# The rows stop 2 um below and above a RAM, so the core straps must reach closer than that.
# With a 2 um halo the row next to each RAM lost its via stacks and was fed only along its
# own rails. The sides keep 2 um, so that the channels to the RAM pins stay free.
# The bucket RAMs draw about three times the current of a history bank for each um2, so
# their M6 pairs stand twice as close.
foreach {grid master m6_spacing m6_pitch} {banks fakeram_256x64 0.792 5.4 buckets fakeregfile_128x64 1.062 2.7} {
  define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE -halo {2 1 2 1} \
    -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing $m6_spacing -pitch $m6_pitch -offset 1.0
  # a bucket RAM is narrower than the core's M7 pair pitch, so every RAM gets its own M7 pairs
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

source flow/check_supply.tcl
check_supply

# feed points
# Each bump is a square pad, fed through the M9 strap under it. The pad is taken as a
# quarter of the bump pitch, and sign-off gets one point for every strap width along it.
set pad_size [expr {$bump_pitch / 4.0}]
set strap_width 2.0
set last_step [expr {int(($pad_size - $strap_width) / 2.0 / $strap_width)}]

# M9 straps of each rail, as x centre, bottom and top
foreach name {VDD VSS} {
  set straps($name) {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($name) [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}

# sites
# VDD bumps stand a quarter pitch south-west of the bucket RAMs' centre and VSS bumps a
# quarter pitch north-east of it, each on a lattice of the bump pitch. Only bumps whose
# whole pad lies over the core, where the straps run, are kept.
foreach name {VDD VSS} sign {-1 1} {
  set points($name) {}
  set bumps 0
  set origin_x [expr {$bucket_x + $sign * $bump_pitch / 4.0}]
  set origin_y [expr {$bucket_y + $sign * $bump_pitch / 4.0}]
  set first_x [expr {$origin_x - $bump_pitch * floor(($origin_x - $core_x_low - $pad_size / 2.0) / $bump_pitch)}]
  set first_y [expr {$origin_y - $bump_pitch * floor(($origin_y - $core_y_low - $pad_size / 2.0) / $bump_pitch)}]
  for {set x $first_x} {$x + $pad_size / 2.0 <= $core_x_high} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y + $pad_size / 2.0 <= $core_y_high} {set y [expr {$y + $bump_pitch}]} {
      set strap {}
      foreach candidate $straps($name) {
        lassign $candidate strap_x strap_low strap_high
        if {abs($strap_x - $x) < 0.1 && $strap_low <= $y - $pad_size / 2.0 && $strap_high >= $y + $pad_size / 2.0} {
          set strap $candidate
        }
      }
      if {$strap eq ""} {
        error [format "feed points: no %s strap under the bump at %.3f %.3f" $name $x $y]
      }
      for {set step [expr {-$last_step}]} {$step <= $last_step} {incr step} {
        lappend points($name) [format {["M9", %.3f, %.3f]} [lindex $strap 0] [expr {$y + $step * $strap_width}]]
      }
      incr bumps
    }
  }
  puts [format "feed points: %s %d bumps, %d points" $name $bumps [llength $points($name)]]
}

# sign-off table
set stream [open $build/power.toml w]
puts $stream "# Generated by flow/top/pdn.tcl, which writes it as power.toml in its build folder, from the core area, the bucket RAMs and the M9 straps."
puts $stream "\[power\]"
foreach name {VDD VSS} {
  puts $stream "sources.$name = \["
  puts $stream "  [join $points($name) ",\n  "],"
  puts $stream "\]"
}
close $stream

write_db $build/pdn.odb
