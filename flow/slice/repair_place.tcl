# Setup repair on the legal placement, then legalize again
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Repair aims 50 ps above zero to leave room for the clock tree and the
# routed parasitics.
repair_timing_helper -setup -setup_margin 50
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

# Supplies of the cells that placement added
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  utl::error FLW 911 "$open_supplies supply pins are left open after global_connect."
}
# check_power_grid stops the flow on a grid in pieces (PSM-0069).
check_power_grid -net VDD
check_power_grid -net VSS

# The flow stops on an endpoint that no constraint reaches.
tee -variable setup_checks {check_setup -verbose}
if {[string match "*unconstrained*" $setup_checks]} {
  utl::error FLW 913 "Unconstrained endpoints after placement."
}
