export DESIGN_NAME = pothole_mcs
export DESIGN_NICKNAME = pothole_mcs
export PLATFORM = asap7

# INPUTS
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# CORNERS
# The macros ship one typical view, so it serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
include $(FLOW_BUILD)/floorplan/floorplan.mk
export FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hooks/macro_place.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/post_floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hooks/post_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/channels_hold.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl
export SCAN_REPORT = $(FLOW_BUILD)/scan_chains.txt
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/channels_hold.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/channels_release.tcl
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/hooks/pre_place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/hooks/post_place_repair.tcl

# CLOCK TREE
# The tree is built without inverters and with the skew bounded, since the
# SRAM clock pins go on its leaves after it is built. Timing is repaired in
# POST_CTS_TCL, once the constraints see the built tree. With BUFx12 as the
# largest cell the mid-level nets drove up to 18 leaves, and their far ends
# reached 65 ps at TT. The tighter slew at the registers and the larger
# cells give those nets more and stronger drivers.
# The router's own options of the tree come from tools/.
ifeq ($(FLOW_CTS_TOOL_ARGS),)
$(error FLOW_CTS_TOOL_ARGS is not set: run the flow through the top Makefile)
endif
# The root net spanned 165 um and reached 58 ps at TT at its far end, so
# the tree's trunk wires get a buffer every 60 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets $(FLOW_CTS_TOOL_ARGS) -distance_between_buffers 60 \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Repair after the tree and at global route aims 50 ps past the clock, so
# that the estimate's error and the post-route ECO stage have room.
export SETUP_SLACK_MARGIN = 50
export FLOW_SDC
export FLOW_REPORTS = $(FLOW_BUILD)

# ROUTING
# Global routing stops on overflow, so detailed routing runs only on a
# congestion-free result.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/final_timing.tcl

# GDS
# The kit's fakeram macros ship a LEF and no layout, so they stay empty
# cells in the merged GDS.
export GDS_ALLOW_EMPTY = fakeram7_.*
