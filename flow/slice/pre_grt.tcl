# Repair after global routing aims under the slew and capacitance limits.
# Weak drivers on long routed wires came out up to 30 ps over the 320 ps
# limit at the slow corner when repair aimed at the limit itself.
set ::env(SLEW_MARGIN) 15
set ::env(CAP_MARGIN) 15
