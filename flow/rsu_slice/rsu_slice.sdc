# rsu_slice functional mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk_core -period 980 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test inputs
# scan_en and test_mode stay at 0 in functional operation and change only
# when a test starts or ends. Shift mode times them at the shift clock.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# Spine interface
# Every port is registered here and again in the spine, so each crossing is one
# register-to-register cycle shared by the two levels. The spine's share holds
# the clock-to-output, up to 250 um of buffered bus and the fan-out to eight
# slices; the slice's share holds only the wire to its edge registers. The
# spine takes 60% (588 ps) and the slice keeps 980 - 588 - 30 = 362 ps.
set spine [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$spine -max 588 $inputs
set_input_delay {*}$spine -min 0 $inputs
set_output_delay {*}$spine -max 588 [all_outputs]
set_output_delay {*}$spine -min 0 [all_outputs]
