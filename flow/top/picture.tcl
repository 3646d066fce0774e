read_db $::env(TOP_ODB_IN)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
set routes [expr {[info exists ::env(TOP_PICTURE_ROUTES)] && $::env(TOP_PICTURE_ROUTES) ? "true" : "false"}]
gui::set_display_controls "Nets/Signal" visible $routes
gui::set_display_controls "Nets/Clock" visible $routes
gui::set_display_controls "Nets/Power" visible [expr {$::env(TOP_PICTURE_POWER) ? "true" : "false"}]
gui::set_display_controls "Nets/Ground" visible [expr {$::env(TOP_PICTURE_POWER) ? "true" : "false"}]
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible [expr {$::env(TOP_PICTURE_POWER) || $routes ? "true" : "false"}]
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::fit

# the offscreen view has no size of its own, so the area is given
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[lindex $area 2] / $::env(TOP_PICTURE_WIDTH)}]
save_image -area $area -resolution $resolution $::env(TOP_PICTURE)
