# Pin sides: requests and snoop responses west, results and snoops east, APB north over the west region, test south
#
# The east pins take EAST_PIN_SPAN um in the middle of the east edge, where
# the horizontal channel meets the east strip, so that the result and snoop
# queues gather there between the four completion lanes. Spread over the
# whole edge they pulled the queue's control to the north corner and its
# credit counters into the west region (-276.8 ps after placement).
#
# Scan data pins may take the whole south edge, so that a slice's chain ends
# leave near that slice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west_region_right [expr {[[$block getCoreArea] xMin] / double($dbu) + $::env(WEST_REGION_WIDTH)}]

set_io_pin_constraint -region left:* -pin_names [get_ports {clk rst_n hreq_* dreq_* srsp_*}]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / $dbu}]
set east_low [expr {$core_middle - $::env(EAST_PIN_SPAN) / 2}]
set east_high [expr {$core_middle + $::env(EAST_PIN_SPAN) / 2}]
set_io_pin_constraint -region right:$east_low-$east_high -pin_names [get_ports {res_* snp_*}]
set_io_pin_constraint -region top:0-$west_region_right \
  -pin_names [get_ports {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}]
set_io_pin_constraint -region bottom:0-$west_region_right -pin_names [get_ports {scan_clk test_mode scan_en}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_in* scan_out*}]
