# hake_slice, scan shift (ps, fF)

# In shift the top puts scan_clk on the slice's clk pin.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The way macros have only a typical view, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Mode
# scan_en holds every scan flop on its scan input. It is held at the flops' SE
# pins, not at the port: held at 1 on a clock gate's SE, it would stop the
# timer from passing scan_clk through the gate, and the registers behind the
# gate would have no clock. The gates' SE pins take scan_en as a timed input.
# The netlist before scan insertion has no scan flops.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
}

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Half the shift period each way
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [all_outputs]
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
