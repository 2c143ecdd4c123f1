# Placed top picture

read_db $::env(PICTURE_ODB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Show cells and slices without the grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Layers/M1" visible true

puts "Writing $::env(PICTURE_PNG)"
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width 1600 $::env(PICTURE_PNG)
