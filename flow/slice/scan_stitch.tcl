# Four chains stitched by the placement without pins
source [file join [file dirname [info script]] .. common scan.tcl]
scan_stitch_chains -chains 4 -max_length 700 -report $::env(REPORTS_DIR)/scan_chains.txt
