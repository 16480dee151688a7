# Repair after global routing aims under the slew and capacitance limits, as
# in the slice, where weak drivers on long routed wires came out over the
# limit when repair aimed at the limit itself.
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 15

# Repeaters go into the gaps that the placement's padding left.
set ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) 0

# Repair puts repeaters on long wires over the slices, where no row lies
# within the legalizer's default reach of 500 sites and 100 rows, and 41 of
# them found no site (DPL-0036). The flow's calls get a reach of 100 um.
if {[info commands flow_detailed_placement] eq ""} {
  rename detailed_placement flow_detailed_placement
  proc detailed_placement {args} {
    flow_detailed_placement -max_displacement {100 100} {*}$args
  }
}

# Layer adjustments. At the platform's 25 % on every layer, global routing
# ended with seven overflows around the east strip's block. At 10 % it had
# none, but the detailed router then left 20,365 violations after two passes,
# all of them in the west region and the east strip on M2 to M4, where the
# guides had packed the lower layers. Lower layers keep room for pin access
# and the upper layers take the difference.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10

# The 60 ps target around the macros, and a margin for detailed routing,
# for the repair that follows global routing
source $::env(HAKE_ROOT)/flow/top/macro_margin.tcl
