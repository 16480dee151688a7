# Picture of the routed slice for the run record (make slice-route-report)
read_db $::env(RESULTS_DIR)/6_final.odb
set png [file normalize [file join [file dirname [info script]] .. .. runs img hake_slice_route.png]]

# Signal and clock wiring over the cells, without fill and supply nets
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
  "save_image -width 1400 $png"] "\n"] false
