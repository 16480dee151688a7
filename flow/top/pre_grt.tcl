# Repair after global routing aims under the slew and capacitance limits, as
# in the slice, where weak drivers on long routed wires came out over the
# limit when repair aimed at the limit itself.
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 15

# At the platform's 25 % on every layer, global routing ended with seven
# overflows around the east strip's block after 30 extra iterations
# (GRT-0116) and asked for less. Overall usage was 22.5 %.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
