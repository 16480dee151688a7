# Hake-SF top level, constraints of the implementation flow (ps, fF)
source $::env(HAKE_ROOT)/constraints/hake_sf_func.sdc

# The flow times the test inputs instead of holding them, so that repair buffers
# scan_en and test_mode like any other net and hold repair sees the shift paths.
# The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -max 588 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {test_mode scan_en}]
# The test inputs are timed against clk only to have them buffered. At the APB
# registers the clk to pclk bound would count the core tree's mean arrival into
# their input delay, and no mode times them there, so they are left out.
set_false_path -setup -from [get_ports {test_mode scan_en}] -to [get_clocks pclk]
# In shift the test inputs have half of the 10 ns scan period, and in func
# and bist they are constant, so here their setup counts over two core
# periods. At one, setup repair after the clock tree chased their paths to
# 6,193 SE pins and never reached the functional paths.
set_multicycle_path -setup 2 -from [get_ports {test_mode scan_en}]
set_multicycle_path -hold 1 -from [get_ports {test_mode scan_en}]
