# Picture of a routed level for its run record: signal and clock wiring over
# the cells, without fill and supply nets (IMAGE_DB, IMAGE_PNG)
read_db $::env(IMAGE_DB)
file mkdir [file dirname $::env(IMAGE_PNG)]
gui::show [join [list \
  "gui::set_display_controls * visible false" \
  "gui::set_display_controls Layers/* visible true" \
  "gui::set_display_controls Nets/* visible true" \
  "gui::set_display_controls Nets/Power visible false" \
  "gui::set_display_controls Nets/Ground visible false" \
  "gui::set_display_controls Instances/* visible true" \
  "gui::set_display_controls Instances/Physical/* visible false" \
  "gui::set_display_controls {Shape Types/*} visible true" \
  "gui::set_display_controls {Misc/Scale bar} visible true" \
  "gui::fit" \
  "save_image -width 1400 $::env(IMAGE_PNG)"] "\n"] false
