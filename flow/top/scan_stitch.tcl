# The top's twelve chains, scan_in[11:0] to scan_out[11:0], stitched by placement and clock net. The slices' chains pass straight to their pins.
source $::env(SCAN_TCL)
scan_stitch_chains -chains 12 -max_length 700 -by_clock 1 -report $::env(REPORTS_DIR)/scan_chains.txt
