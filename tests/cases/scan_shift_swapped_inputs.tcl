# Bad input for scan_shift_sim: the scan inputs of the last flops of chains 0 and 1 swapped
set block [ord::get_db_block]
lassign [chain_source [[$block findBTerm {scan_out[0]}] getNet]] kind first
lassign [chain_source [[$block findBTerm {scan_out[1]}] getNet]] kind second
set first_input [$first findITerm SI]
set second_input [$second findITerm SI]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net
