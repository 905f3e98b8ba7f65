# Layout picture

read_db $::env(SLICE_INPUT)

# Hide the supply wiring and the tap cells
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Save the whole die, 800 pixels wide
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 800 $::env(SLICE_IMAGE)
puts "-- picture: $::env(SLICE_IMAGE)"
