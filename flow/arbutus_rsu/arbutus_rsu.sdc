# arbutus_rsu functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 980 [get_ports clk_core]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock crossings
# clk_core and clk_cfg are asynchronous. Every crossing ends in a two-flop
# synchronizer or is a held word whose capture follows a synchronized
# handshake, so hold is not checked. The delay is bounded to one clk_core
# period so that the bits of a held word settle within one cycle of the
# faster clock.
set_max_delay 980 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay 980 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Resets
# rst_core_n and rst_cfg_n assert asynchronously at the reset synchronizers'
# clear pins and release through their two flops. Bound the assertion to one
# clk_core period so that every synchronizer clears in the same cycle; hold is
# not checked because the release is synchronized.
set_max_delay 980 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# Test inputs
# scan_en and test_mode stay at 0 in functional operation and change only
# when a test starts or ends. Shift mode times them at the shift clock.
set_case_analysis 0 [get_ports {scan_en test_mode}]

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

# Job link, 35% to the traversal unit
set_input_delay {*}$core -max 343 [get_ports {job_valid job_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {job_valid job_data[*]}]
set_output_delay {*}$core -max 343 [get_ports job_ready]
set_output_delay {*}$core -min 0 [get_ports job_ready]

# Result link, 40% to the traversal unit
set_input_delay {*}$core -max 392 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 392 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# Fill link, 50% to L1
set_input_delay {*}$core -max 490 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_output_delay {*}$core -max 490 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Register port
set_input_delay {*}$cfg -max 1600 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg -max 1600 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Test ports, 40%; chain 8 runs on clk_cfg
set core_test [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 392 $core_test
set_input_delay {*}$core -min 0 $core_test
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 392 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$cfg -max 1600 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg -max 1600 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[8]}]
