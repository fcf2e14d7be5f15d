# arbutus_rsu constraints for the flow

source $::env(FLOW_SDC_DIR)/arbutus_rsu.sdc

# Scan enable
# The flow also times scan_en, so that the shift paths into the scan inputs
# get hold repair and the enable gets a buffer tree. The tester changes it at
# the shift rate, so it takes the whole cycle from the mean clock arrival.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
