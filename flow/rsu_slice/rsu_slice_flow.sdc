# rsu_slice constraints for the flow

source $::env(FLOW_SDC_DIR)/rsu_slice.sdc

# Test inputs
# The flow also times scan_en and test_mode, so that the shift paths into the
# scan inputs get hold repair and both nets get their buffer trees, which the
# constant of functional mode would leave out. The tester changes them at the
# shift rate, which shift mode times, so the flow checks only their hold.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$spine -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$spine -min 0 [get_ports {scan_en test_mode}]
set_false_path -setup -from [get_ports {scan_en test_mode}]
