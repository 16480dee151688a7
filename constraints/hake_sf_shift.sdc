# Hake-SF top level, scan shift mode (ps, fF)

# Scan clock, through u_core_clock_mux and u_apb_clock_mux onto both clock roots
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# test_mode selects scan_clk in both clock muxes.
set_case_analysis 1 [get_ports test_mode]
# scan_en holds every scan flop on its scan input. It is held at the flops' SE
# pins, not at the port: held at 1 on a clock gate's SE, it would stop the
# timer from passing scan_clk through the gate, and the registers behind the
# gate would have no clock. The gates' SE pins take scan_en as a timed input.
# The netlist before scan insertion has no scan flops.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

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
set shift_clock [at_mean_arrival scan_clk]

# Every data port gets half the scan period
set data_inputs [get_ports {hreq_valid hreq_data[*] dreq_valid dreq_data[*] srsp_valid srsp_data[*] res_credit snp_credit paddr[*] psel penable pwrite pwdata[*] scan_in[*] scan_en}]
set data_outputs [get_ports {hreq_credit dreq_credit srsp_credit res_valid res_data[*] snp_valid snp_data[*] prdata[*] pready pslverr scan_out[*]}]
set_input_delay {*}$shift_clock -max 5000 $data_inputs
set_input_delay {*}$shift_clock -min 0 $data_inputs
set_output_delay {*}$shift_clock -max 5000 $data_outputs
set_output_delay {*}$shift_clock -min 0 $data_outputs

# Resets
set_input_delay {*}$shift_clock 0 [get_ports {rst_n presetn}]
# Both resets stay asynchronous in shift and enter their two-flop synchronizers, now on scan_clk.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous reset has no hold relation to scan_clk.
set_false_path -hold -from [get_ports {rst_n presetn}]
