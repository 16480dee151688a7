# Repair after global routing aims under the slew and capacitance limits, as
# in the slice, where weak drivers on long routed wires came out over the
# limit when repair aimed at the limit itself.
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 15
