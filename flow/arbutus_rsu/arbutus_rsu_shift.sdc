# arbutus_rsu scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, both at the 100 MHz shift rate
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode opens every clock gate and holds the SRAMs' enable low throughout
# a test. scan_en is 1 while the chains shift and is left free here, so that
# its change between shift and capture is timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# Clock crossings
# The chains never mix the clocks, and the functional crossings end in
# synchronizers or held words as in functional mode: keep the same bound
# between the registers of the two clocks and leave hold unchecked. scan_en
# reaches the scan flops of both clocks from the tester, so its paths keep
# the shift period and both checks.
set core_registers [all_registers -clock clk_core]
set cfg_registers [all_registers -clock clk_cfg]
set_max_delay 980 -ignore_clock_latency -from $core_registers -to $cfg_registers
set_max_delay 980 -ignore_clock_latency -from $cfg_registers -to $core_registers
set_false_path -hold -from $core_registers -to $cfg_registers
set_false_path -hold -from $cfg_registers -to $core_registers

# Resets
# The resets stay asynchronous in shift, bounded as in functional mode.
set_max_delay 980 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports fill_ready]

# The slices' timing views set no slew limit on their outputs, so hold every
# net of the top to the cells' own 320 ps, which buffers the long nets from a
# slice's pins.
set_max_transition 320 [current_design]

set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# Tester timing, 40% of the shift period, on each port's own clock
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]
set core_inputs [get_ports {job_valid job_data[*] res_ready fill_valid fill_addr[*] fill_data[*] test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {job_ready res_valid res_data[*] fill_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs
