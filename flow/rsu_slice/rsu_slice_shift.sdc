# rsu_slice scan shift mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# test_mode opens every clock gate and holds the SRAMs' enable low throughout
# a test. scan_en is 1 while the chains shift and is left free here, so that
# its change between shift and capture is timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester timing, 40% of the shift period
set tester [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -max 4000 $inputs
set_input_delay {*}$tester -min 0 $inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]
