# Layout picture of a stage's database

set database $::env(IMAGE_DATABASE)
set picture $::env(IMAGE_FILE)
read_db $database
set die [[ord::get_db_block] getDieArea]

# Cells, pins and signal wires without the supply straps, which would cover them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution 1.5 $picture
puts "Saved $picture"
exit
