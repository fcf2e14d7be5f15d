# rsu_slice partition

export PLATFORM = asap7
export DESIGN_NAME = rsu_slice
export DESIGN_NICKNAME = rsu_slice

PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)
FLOW_DIR = $(PROJECT_DIR)/flow

# Sources
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export FLOW_SDC_DIR = $(FLOW_DIR)/rsu_slice
export SDC_FILE = $(FLOW_SDC_DIR)/rsu_slice_flow.sdc
export FUNC_SDC = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/set_rc.tcl
# The platform's SRAM has a LEF view and no layout
export GDS_ALLOW_EMPTY = fakeram_256x128

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/rsu_slice/floorplan.tcl
# The hook sizes and draws the floorplan; these give only the first outline.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.87
export CORE_MARGIN = 2
export SLICE_UTILIZATION = 0.52
# The core sized at RTL freeze (commit 4a5f812) from its synthesis at 52%
export SLICE_CORE = 151.416 131.760
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DIR)/rsu_slice/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl
export SCAN_EXCLUDE =

# Clock tree and repair
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_PORT = clk_core
export CLOCK_DETACH_MASTERS = fakeram*
export CLOCK_DETACH_PIN = clk
# A copy of each clock gate for every 24 nearby registers takes the gates'
# own trees out of the slice's insertion: 258 to 284 ps at the clock-tree
# stage, against 289 to 333 ps with the gates near the root (nominal, SS)
export CLOCK_GATE_FANOUT = 24
# SLVT clock buffers take about 50 ps off the slice's insertion (run S6)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export HOLD_SLACK_MARGIN = 15
# Routed slews ran up to 2% over the limit with the repairs aiming 10% inside
# it (run S9, 27 pins at SS), so slew repair aims 20% inside the limit
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
