# Routed top at both repair corners, with its extracted wires and one mode's SDC
# (set eco_db, eco_spef and eco_sdc before sourcing)

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $eco_db

# The SPEF goes in ahead of the SDC, so that the port budgets count from
# the clock arrivals on the extracted wires.
foreach corner {slow fast} {
  read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
