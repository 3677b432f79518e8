# Placement picture

read_db $::env(BUILD_DIR)/clone/clone.odb
set die [[ord::get_db_block] getDieArea]

# Cells and pins without the supply straps, which would cover them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution 1.5 $::env(BUILD_DIR)/clone/placement.png
puts "Saved $::env(BUILD_DIR)/clone/placement.png"
exit
