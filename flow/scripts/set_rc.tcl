# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed. The platform's
# clock default (51 ohm/um) is almost three times the layer's resistance.
set_wire_rc -clock -layer M5
