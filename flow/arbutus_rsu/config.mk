# arbutus_rsu top level

export PLATFORM = asap7
export DESIGN_NAME = arbutus_rsu
export DESIGN_NICKNAME = arbutus_rsu

PROJECT_DIR = $(abspath $(DESIGN_DIR)/../..)
FLOW_DIR = $(PROJECT_DIR)/flow
VIEW_DIR = $(WORK_HOME)/views

# Sources
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export FLOW_SDC_DIR = $(FLOW_DIR)/arbutus_rsu
export SDC_FILE = $(FLOW_SDC_DIR)/arbutus_rsu_flow.sdc
export FUNC_SDC = $(SDC_FILE)

# Libraries, corners and the slice's views. The SRAM's views are read too, as
# the slice's RTL is parsed with the top's.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The slices' abstract with its obstruction up to M5, so that the global
# router leaves M7 open over them (flow/scripts/write_views.tcl)
export ADDITIONAL_LEFS = $(SRAM_LEF) $(VIEW_DIR)/rsu_slice_route.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(VIEW_DIR)/rsu_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(VIEW_DIR)/rsu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(VIEW_DIR)/rsu_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(VIEW_DIR)/rsu_slice_typical.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/set_rc.tcl
# The slices' layout, in which the platform's SRAM stays an empty cell
export ADDITIONAL_GDS = $(WORK_HOME)/results/asap7/rsu_slice/final/6_final.gds
export GDS_ALLOW_EMPTY = fakeram_256x128

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/arbutus_rsu/floorplan.tcl
# The hook sizes and draws the floorplan; these give only the first outline.
export CORE_UTILIZATION = 20
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 2
export SPINE_MIN_HEIGHT = 45
export SLICE_CHANNEL = 2
export STRAP_PITCH = 6.144
# The slices' sides carry no pins, so the channels keep rows up to half a
# micrometre from them
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 2.5
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/arbutus_rsu/keepouts.tcl
export PDN_TCL = $(FLOW_DIR)/arbutus_rsu/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/leave_blockages.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl
export SCAN_EXCLUDE = */u_sync_*
export ASYNC_INPUTS = rst_core_n rst_cfg_n

# Clock tree and repair
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CLOCK_PORT = clk_core
export CLOCK_DETACH_MASTERS = rsu_slice
export CLOCK_DETACH_PIN = clk_core
# The slices get an H-tree of their own, and the top's registers are delayed
# to the slices' internal latency, read from the slow view
export CLOCK_STRUCTURE_TCL = $(FLOW_DIR)/scripts/slice_clock_tree.tcl
# The top's own leaves and clock gates hang on a distribution of equal depth
# along the spine, drawn over the tree builder's upper tree: a chain of three
# buffers from the middle to each eighth of the spine, then one buffer for
# every 12 nearby leaves or gates (flow/scripts/clock_spine.tcl)
export CLOCK_SPINE_TAPS = 8
export CLOCK_SPINE_STAGES = 3
export CLOCK_SPINE_FANOUT = 12
export SLICE_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
# Repeaters for port nets whose far end misses the slew limit after routing,
# placed in the channels between the slices, with room below the 320 ps limit
# for the estimate of the changed nets
export PORT_REPEATER = BUFx4f_ASAP7_75t_L
export PORT_REPEATER_SLEW = 280
# Driver of an output port whose net crosses the slices with no row to split it
export PORT_DRIVER = BUFx12f_ASAP7_75t_L
# Trunk buffers that the repair after routing puts along long buffer chains
# of failing paths (flow/scripts/express_chains.tcl)
export EXPRESS_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_GATE_BALANCE = 1
export SLICE_SLOW_LIB = $(VIEW_DIR)/rsu_slice_slow.lib
export HOLD_SLACK_MARGIN = 15
# Routed slews came out 13% above global routing's estimate on the slice
# (run S9), so slew repair aims 20% inside the limit, as in the slice
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
# Timing is closed after detailed routing, on extracted wires (make
# repair-top), since the spine's long nets route 40 to 100% slower than the
# global route's estimate (T10). Aiming the global route's repair 60 ps above
# zero gained 5.5 ps there and cost 42 minutes of slew repair and 916 hold
# misses from Vt swaps (T12). Its hold repair added buffers for 70 passes
# without gain from 13.9 ps on (T10), and for 230 passes at -16.8 ps on T15b,
# so that stage repairs setup only (flow/scripts/grt_pre.tcl).
export GRT_REPAIR_HOLD = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
