# Route ECO, last repair: slew on the new global routes

# The stage that routed the top again had read the SPEF, and a repair on the
# new global routes in that session stopped (EST-0104, inconsistent
# parasitics state), so slew is repaired here in a session of its own, as
# the flow does after its global route.
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_GRT_DB)
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The wires are estimated ahead of the SDC, so that the port budgets count
# from the clock arrivals on them.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
utl::info FLW 982 [format "On the new global routes: %d slew violations, setup %.1f ps, hold %.1f ps" \
  [sta::max_slew_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# On the routed ECO of commit 1282e3f six pins came out over the slew limit
# at SS, 336 to 426 ps, where these routes had put them under 85 % of it.
# Each sat on a net of 150 to 320 um with one driver. So the margin is 30 %
# here, and no driver keeps more than 250 um of wire. A limit of 140 um
# buffered 726 long wires and left setup at -186.9 ps on these routes.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 15 -max_wire_length $::env(ECO_MAX_WIRE) -verbose

# New and resized cells are legalized with every other cell locked
global_route -start_incremental
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repair.rpt
estimate_parasitics -global_routing
utl::info FLW 983 [format "After the repair: %d slew violations, setup %.1f ps, hold %.1f ps" \
  [sta::max_slew_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Hold again, on these routes, as the flow repairs after its global route
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {[catch {repair_timing -hold -hold_margin 20 -verbose} message]} {
  utl::warn FLW 984 "Hold repair on the new global routes stopped: $message"
} else {
  global_route -start_incremental
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_hold.rpt
  estimate_parasitics -global_routing
  utl::info FLW 985 [format "After the hold repair: %d slew violations, setup %.1f ps, hold %.1f ps" \
    [sta::max_slew_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

write_db $::env(ECO_GRT_DB)
