# Hake-SF top level, at-speed BIST mode (ps, fF)

# Core clock
create_clock -name clk -period 1176 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Test inputs are held low while BIST runs, so the clock muxes pass clk and pclk.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# The collar select is not held, so the paths from the BIST controller to the
# registers that take it in the top's collars and in the slices are timed like
# the other BIST broadcasts, and so are the paths on both sides of the collars'
# multiplexers.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# The way macros are present only when the slices are timed flat, and then need the same margin.
set way_macros [get_lib_cells -quiet */fakeram_256x64]
if {[llength $way_macros]} {
  set_timing_derate -early 0.90 -cell_delay $way_macros
  set_timing_derate -late 1.10 -cell_delay $way_macros
}

# Port drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port loads
set_load 10 [get_ports {res_valid res_data[*] snp_valid snp_data[*]}]
set_load 4 [get_ports {hreq_credit dreq_credit srsp_credit}]
set_load 4 [get_ports {prdata[*] pready pslverr}]
set_load 4 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# West edge: host requests, device requests, snoop responses
set west_inputs [get_ports {hreq_valid hreq_data[*] dreq_valid dreq_data[*] srsp_valid srsp_data[*]}]
set west_outputs [get_ports {hreq_credit dreq_credit srsp_credit}]
set_input_delay {*}$core_clock -max 470 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 470 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# East edge: lookup results and snoops
set east_inputs [get_ports {res_credit snp_credit}]
set east_outputs [get_ports {res_valid res_data[*] snp_valid snp_data[*]}]
set_input_delay {*}$core_clock -max 590 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 590 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# North edge: APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# South edge: scan ports, half the core period
set_input_delay {*}$core_clock -max 588 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 588 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Resets
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
# rst_n is asynchronous and enters a two-flop synchronizer, so one core period only keeps its wire short.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# presetn enters its own synchronizer in the APB domain and is bounded by one APB period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# An asynchronous reset has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]

# Core and APB crossings
# Status reaches the APB side as held copies behind a synchronized toggle, and one core period lets them settle before the toggle is seen.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# APB requests are levels held until the core acknowledges them, bounded the same way.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Nor from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
