# Slice pins on the west and east edges, both facing the middle band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set span 24.0
set low [format %.3f [expr {$middle - $span / 2}]]
set high [format %.3f [expr {$middle + $span / 2}]]

set west_pins [get_ports {clk rst_n lk_valid lk_opcode* lk_cache_id* lk_rtag* lk_src
  lk_set* lk_tag* lk_mid* bist_en bist_valid bist_write bist_compare bist_pattern
  bist_addr* bist_clear scan_en scan_in*}]
set east_pins [get_ports {cpl_* lk_credit init_done bist_fail* scan_out*}]

set_io_pin_constraint -region left:$low-$high -pin_names $west_pins
set_io_pin_constraint -region right:$low-$high -pin_names $east_pins
