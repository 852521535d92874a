# Layout picture of a database for the run records: IMAGE_ODB to IMAGE_PNG, IMAGE_WIDTH pixels wide
read_db $::env(IMAGE_ODB)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# A placed design shows its cells as a density map, which stays readable and small at a
# few pixels a micron; a routed one shows its wires with the supply nets hidden
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)} {
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_heatmap Placement GridX 1.35
  gui::set_heatmap Placement GridY 1.35
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
# A window that was never shown has no size, so the area is given
set box [[ord::get_db_block] getBBox]
set area [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $corner }]
set width [ord::dbu_to_microns [$box getDX]]
save_image -area $area -resolution [expr {$width / $::env(IMAGE_WIDTH)}] $::env(IMAGE_PNG)
exit
