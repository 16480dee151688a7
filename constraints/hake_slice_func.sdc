# hake_slice, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The way macros have only a typical view, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Mode
# bist_en is not held: it is timed like the other BIST broadcast inputs,
# and the paths on both sides of the collars' multiplexers are timed.
# No shift in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge: every input comes from a register of the top (issue, BIST
# broadcast, reset and scan)
set west_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 700 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# East edge: completion registers to the top's east strip and match table
set east_outputs [all_outputs]
set_output_delay {*}$outside -max 820 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
