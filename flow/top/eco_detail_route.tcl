# Detailed routing of the ECO's changed nets (flow variants eco and final)
#
# Only the changed nets carry guides (eco_fix.tcl), so the router routes
# them alone and every other wire stays as it is. The flow's own
# detail_route.tcl stops on a database where not every net has guides
# ("Global routing failed"), hence this script.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
if {$guided == 0} {
  utl::error FLW 1030 "No net has guides: nothing to route."
}
utl::info FLW 1031 "$guided nets to route"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1032 "Nets are left unrouted after the ECO's detailed routing."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
