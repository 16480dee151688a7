# Liberty view of the routed top at one corner (make handoff)

# Only this corner's libraries and this corner's slice view are loaded. With
# several corners in one session the fast view takes the slow
# clock-to-output, which hides hold misses one level up.
set corner $::env(TOP_VIEW_CORNER)
set slice_view $::env(HANDOFF_SLICE_VIEWS)/hake_slice_$corner.lib
set libraries [dict create \
  slow [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $slice_view] \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $slice_view] \
  fast [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $slice_view]]
source $::env(PLATFORM_TCL)
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The view is of the functional mode. Its input driver would be counted
# into every arc, and its derates would apply a second time under the
# integrator's own, so both are left out of the copy read here.
set source [open $::env(HAKE_ROOT)/constraints/hake_sf_func.sdc]
set lines [split [read $source] "\n"]
close $source
set view_sdc $::env(OBJECTS_DIR)/hake_sf_view.sdc
set copy [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    puts $copy $line
  }
}
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The integrator drives clk and pclk early by the insertion delay that this
# view carries.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(HANDOFF_TOP)
write_timing_model -library_name hake_sf_$corner -cell_name hake_sf \
  $::env(HANDOFF_TOP)/hake_sf_$corner.lib
report_clock_latency -digits 1
