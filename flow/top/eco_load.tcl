# Top at both repair corners, with one mode's SDC, on its extracted wires
# when eco_spef names a SPEF, on the placement's estimate when eco_estimate
# is placement, and on its global routes otherwise (set eco_db, eco_spef
# and eco_sdc before sourcing)

source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $eco_db

# The wires go in ahead of the SDC, so that the port budgets count from
# the clock arrivals on them.
source $::env(LAYER_PARASITICS_FILE)
if {$eco_spef ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
  }
} elseif {[info exists eco_estimate] && $eco_estimate eq "placement"} {
  estimate_parasitics -placement
} else {
  # as in pre_grt.tcl
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.10
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)


# Changes made through the database, outside the resizer, are wrapped in the
# global router's incremental mode, so that the estimate stays consistent
# (EST-0104 otherwise), as the flow does around detailed placement.
set ::eco_incremental [expr {$eco_spef eq "" && !([info exists eco_estimate] && $eco_estimate eq "placement")}]
set ::eco_placement [expr {$eco_spef eq "" && !$::eco_incremental}]
proc eco_edit_start {} {
  if {$::eco_incremental} {
    global_route -start_incremental
  }
}
proc eco_edit_end {} {
  if {$::eco_incremental} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  } elseif {$::eco_placement} {
    estimate_parasitics -placement
  }
}
