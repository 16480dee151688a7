# Picture of the placed top, cells and macros without nets
read_db $::env(RESULTS_DIR)/3_place.odb
set image $::env(TOP_IMAGE)
file mkdir [file dirname $image]
gui::show "gui::fit; gui::set_display_controls {Nets/*} visible false; save_image -width 1000 $image" false
