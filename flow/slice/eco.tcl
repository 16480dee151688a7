# Repair of the routed slice against extracted parasitics (POST_DENSITY_FILL_TCL)

# The routed database only changes when it misses a slew or capacitance
# limit, or the hold margin at FF, with the wires that it really has.
set block [ord::get_db_block]

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_target $::env(SLICE_ECO_HOLD_TARGET)
puts [format "ECO: %d slew and %d capacitance violations, worst hold slack %.1f ps (target %.1f)" \
  $slews $loads $hold $hold_target]
if {$slews == 0 && $loads == 0 && $hold >= $hold_target} {
  puts "ECO: nothing to repair"
  return
}

# Cells as they stand, to find what the repair touches
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {$slews > 0 || $loads > 0} {
  repair_design -slew_margin 15 -cap_margin 15
}
if {$hold < $hold_target} {
  repair_timing -hold -hold_margin $::env(SLICE_ECO_HOLD_MARGIN)
}

# Only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Every signal net is routed again on the new guides. Rerouting only the
# nets at changed cells ended the router's first pass with 800,511 markers,
# and the router then stopped on broken connectivity.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: [llength $held] cells held, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

filler_placement $::env(SLICE_FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
