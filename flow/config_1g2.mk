export DESIGN_NAME = dce
export DESIGN_NICKNAME = dce
export PLATFORM = asap7

DCE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan

# SYNTHESIS
export SDC_FILE = $(DCE_ROOT)/constraints/dce_1g2_func.sdc
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# CELLS
# The scan swap needs SDFH, so only synthesis bars SDF*. DFFHQx4 has no scan twin.
# The platform sets this list with '=', so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# CORNERS
# The SRAM has one typical view, so both corners read it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export PDN_TCL = $(DCE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(DCE_ROOT)/flow/pdn_vias.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(DCE_ROOT)/flow/scan_swap.tcl
# Setup repair here and at global route aims 15 ps above zero. With no margin, run 25 kept 1.1 ps after routing on
# the combine adders' align stage, which detailed routing and extraction move by about 10 ps.
export SETUP_SLACK_MARGIN = 15

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DCE_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export PRE_RESIZE_TCL = $(DCE_ROOT)/flow/port_buffers.tcl
export PORT_BUFFER = BUFx2_ASAP7_75t_L

# Extraction after routing gave up to 9% more slew than the estimate at global route.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
export PRE_CTS_TCL = $(DCE_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(DCE_ROOT)/flow/cts_finish.tcl
export DCE_SDC_FILE = $(SDC_FILE)
export DCE_ROOT
# Leaves of up to 64 sinks gave leaf buffer delays from 28 to 52 ps (run 12). Clusters of 32, the size of
# most clock gate groups, keep the leaves alike.
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -max_skew 30 -max_slew 60 -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 32
export SKIP_CTS_REPAIR_TIMING = 1
# Repair at 833 ps rebuilt 1,160 cones after the tree, which took a return buffer's read pointer from 20 to 38
# cells. Repair sizes, buffers and swaps Vt here, and leaves the synthesized logic and its fanout alone.
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1
export SRAM_CLOCK_ADVANCE = 40
export SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(DCE_ROOT)/flow/grt_prepare.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# Detailed routing took 5 ps of hold from the margin that repair kept at global route (run 12).
# Shift links on one leaf have about 14 ps of hold at FF, so a wider margin at global route pads them all.
export POST_DETAIL_ROUTE_TCL = $(DCE_ROOT)/tools/route_repair.tcl
export ROUTED_HOLD_MARGIN = 12

# FINISH
export PRE_FINAL_REPORT_TCL = $(DCE_ROOT)/flow/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(DCE_ROOT)/flow/final_timing.tcl
