# Scan flops in place of plain flops, before the first placement
source $::env(SCAN_TCL)
scan_swap_flops scan_en
