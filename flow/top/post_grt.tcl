# After the repair that follows global routing: the extra setup uncertainty
# of flow/top/macro_margin.tcl goes, so that the SDC written for routing and
# the finish step is the flow's own.
if {[info exists ::macro_margin_pins] && [llength $::macro_margin_pins]} {
  set_clock_uncertainty -setup $::env(ECO_SETUP_UNCERTAINTY) $::macro_margin_pins
  puts "FLW: setup uncertainty back to $::env(ECO_SETUP_UNCERTAINTY) ps on [llength $::macro_margin_pins] clock pins"
}
