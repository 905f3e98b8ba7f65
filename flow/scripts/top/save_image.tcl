# Top layout picture

read_db $::env(TOP_INPUT)

# Show cells, slices, pins and the keep-out without the supply mesh
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false

# Show the signal wiring of a routed database
if {[info exists ::env(TOP_IMAGE_WIRES)]} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
}

# Save about 900 pixels across, with the layout drawn headless
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 900.0}] $::env(TOP_IMAGE)
puts "-- top picture: $::env(TOP_IMAGE)"
