# LEF abstract of the routed slice (make slice-views)
read_db $::env(RESULTS_DIR)/6_final.odb
file mkdir $::env(SLICE_VIEWS)
write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/hake_slice.lef
