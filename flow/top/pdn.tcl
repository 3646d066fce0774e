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

# The M9 straps are placed so that a VDD strap runs over the centre of bucket way 1 and a
# VSS strap over way 2, where the feed points over the RAMs sit.
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend ways [list [$inst getName] $inst]
  }
}
set way_box [[lindex [lsort -dictionary -index 0 $ways] 1 1] getBBox]
set way_centre [ord::dbu_to_microns [expr {([$way_box xMin] + [$way_box xMax]) / 2}]]
set m9_offset [expr {fmod($way_centre - $core_x, 21.6)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.792 -pitch 5.4 \
  -offset [expr {$strip_pair - 0.144}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
add_pdn_stripe -grid core -layer M8 -width 1.0 -spacing 4.4 -pitch 10.8 -offset 2.2
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 8.8 -pitch 21.6 -offset $m9_offset \
  -starts_with POWER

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
define_pdn_grid -name rams -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.792 -pitch 5.4 -offset 1.0
# a bucket RAM is narrower than the core's M7 pair pitch, so every RAM gets its own M7 pairs
add_pdn_stripe -grid rams -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid rams -layers {M7 M8}

pdngen

source flow/check_supply.tcl
check_supply

write_db $build/pdn.odb
