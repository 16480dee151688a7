# Liberty view of the routed slice at one corner (make slice-views)

# Only this corner's libraries are loaded. With several corners in one
# session the fast view takes the slow clock-to-output, which hides hold
# misses at the top.
set corner $::env(SLICE_VIEW_CORNER)
set libraries [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast $::env(FAST_LIB_FILES)]
source $::env(PLATFORM_TCL)
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The flow SDC leaves every mode's paths open. Its input driver would be
# counted into every arc (25 ps at the clk pin), and its derates would apply
# a second time under the top's own, so both are left out of the copy read
# here.
set source [open $::env(SLICE_SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set view_sdc $::env(OBJECTS_DIR)/hake_slice_view.sdc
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

# The top drives clk early by the insertion delay that this view carries.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(SLICE_VIEWS)
write_timing_model -library_name hake_slice_$corner -cell_name hake_slice \
  $::env(SLICE_VIEWS)/hake_slice_$corner.lib
report_clock_latency -digits 1
