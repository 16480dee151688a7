# LEF abstract of the routed top (make handoff)
read_db $::env(RESULTS_DIR)/6_final.odb
file mkdir $::env(HANDOFF_TOP)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_TOP)/hake_sf.lef
