Constraints of the 940 ps revision: the clock, the spine budget of the slice
and the port budgets of the top, each the same share of the new period.

diff -ru a/flow/arbutus_rsu/arbutus_rsu.sdc b/flow/arbutus_rsu/arbutus_rsu.sdc
--- a/flow/arbutus_rsu/arbutus_rsu.sdc
+++ b/flow/arbutus_rsu/arbutus_rsu.sdc
@@ -3,7 +3,7 @@
 source /opt/signoff/sdc.tcl
 
 # Clocks
-create_clock -name clk_core -period 980 [get_ports clk_core]
+create_clock -name clk_core -period 940 [get_ports clk_core]
 create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]
 set_clock_uncertainty -setup 30 [all_clocks]
 set_clock_uncertainty -hold 8 [all_clocks]
@@ -14,8 +14,8 @@
 # handshake, so hold is not checked. The delay is bounded to one clk_core
 # period so that the bits of a held word settle within one cycle of the
 # faster clock.
-set_max_delay 980 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
-set_max_delay 980 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
+set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
+set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
 set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
 set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
 
@@ -24,7 +24,7 @@
 # clear pins and release through their two flops. Bound the assertion to one
 # clk_core period so that every synchronizer clears in the same cycle; hold is
 # not checked because the release is synchronized.
-set_max_delay 980 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
+set_max_delay 940 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
 set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
 
 # Test inputs
@@ -52,21 +52,21 @@
 set cfg [at_mean_arrival clk_cfg]
 
 # Job link, 35% to the traversal unit
-set_input_delay {*}$core -max 343 [get_ports {job_valid job_data[*]}]
+set_input_delay {*}$core -max 329 [get_ports {job_valid job_data[*]}]
 set_input_delay {*}$core -min 0 [get_ports {job_valid job_data[*]}]
-set_output_delay {*}$core -max 343 [get_ports job_ready]
+set_output_delay {*}$core -max 329 [get_ports job_ready]
 set_output_delay {*}$core -min 0 [get_ports job_ready]
 
 # Result link, 40% to the traversal unit
-set_input_delay {*}$core -max 392 [get_ports res_ready]
+set_input_delay {*}$core -max 376 [get_ports res_ready]
 set_input_delay {*}$core -min 0 [get_ports res_ready]
-set_output_delay {*}$core -max 392 [get_ports {res_valid res_data[*]}]
+set_output_delay {*}$core -max 376 [get_ports {res_valid res_data[*]}]
 set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]
 
 # Fill link, 50% to L1
-set_input_delay {*}$core -max 490 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
+set_input_delay {*}$core -max 470 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
 set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
-set_output_delay {*}$core -max 490 [get_ports fill_ready]
+set_output_delay {*}$core -max 470 [get_ports fill_ready]
 set_output_delay {*}$core -min 0 [get_ports fill_ready]
 
 # Register port
@@ -77,10 +77,10 @@
 
 # Test ports, 40%; chain 8 runs on clk_cfg
 set core_test [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
-set_input_delay {*}$core -max 392 $core_test
+set_input_delay {*}$core -max 376 $core_test
 set_input_delay {*}$core -min 0 $core_test
 set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
-set_output_delay {*}$core -max 392 $core_scan_out
+set_output_delay {*}$core -max 376 $core_scan_out
 set_output_delay {*}$core -min 0 $core_scan_out
 set_input_delay {*}$cfg -max 1600 [get_ports {scan_in[8]}]
 set_input_delay {*}$cfg -min 0 [get_ports {scan_in[8]}]
diff -ru a/flow/rsu_slice/rsu_slice.sdc b/flow/rsu_slice/rsu_slice.sdc
--- a/flow/rsu_slice/rsu_slice.sdc
+++ b/flow/rsu_slice/rsu_slice.sdc
@@ -3,7 +3,7 @@
 source /opt/signoff/sdc.tcl
 
 # Clock
-create_clock -name clk_core -period 980 [get_ports clk_core]
+create_clock -name clk_core -period 940 [get_ports clk_core]
 set_clock_uncertainty -setup 30 [get_clocks clk_core]
 set_clock_uncertainty -hold 8 [get_clocks clk_core]
 
@@ -31,10 +31,10 @@
 # register-to-register cycle shared by the two levels. The spine's share holds
 # the clock-to-output, up to 250 um of buffered bus and the fan-out to eight
 # slices; the slice's share holds only the wire to its edge registers. The
-# spine takes 60% (588 ps) and the slice keeps 980 - 588 - 30 = 362 ps.
+# spine takes 60% (564 ps) and the slice keeps 940 - 564 - 30 = 346 ps.
 set spine [at_mean_arrival clk_core]
 set inputs [all_inputs -no_clocks]
-set_input_delay {*}$spine -max 588 $inputs
+set_input_delay {*}$spine -max 564 $inputs
 set_input_delay {*}$spine -min 0 $inputs
-set_output_delay {*}$spine -max 588 [all_outputs]
+set_output_delay {*}$spine -max 564 [all_outputs]
 set_output_delay {*}$spine -min 0 [all_outputs]
