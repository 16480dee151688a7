# Scan flops in place of plain flops, before the first placement
source [file join [file dirname [info script]] .. common scan.tcl]
scan_swap_flops scan_en
