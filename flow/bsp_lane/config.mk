# Lane partition (bsp_lane), placed eight times at the top

export DESIGN_NAME     = bsp_lane
export DESIGN_NICKNAME = bsp_lane
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Synthesis
export CORNER        = WC
export ASAP7_USE_VT  = LVT RVT SLVT
export CORNERS       = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
include $(FLOW_DIR)outline.mk
export DIE_AREA     = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA    = $(LANE_MARGIN) $(LANE_MARGIN) $(shell echo "$(LANE_WIDTH) - $(LANE_MARGIN)" | bc) \
                       $(shell echo "$(LANE_HEIGHT) - $(LANE_MARGIN)" | bc)
export IO_CONSTRAINTS     = $(FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)floorplan.tcl
export SCAN_CHAINS        = 6
# Chains start and end among the core flops, so that the views time every scan port against core_clk
export SCAN_EDGE_CLOCK    = core_clk
export SCAN_EXCLUDE       = *clock_mux* *reset_sync*
export PDN_TCL            = $(FLOW_DIR)pdn.tcl

# Placement
export PLACE_DENSITY  = 0.68
# Only outputs get a port buffer, so that each input pin goes straight to its boundary register and the
# top sees a flop behind every input. The output drivers are sized for the top's wires after placement.
export BUFFER_PORTS_ARGS = -outputs
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)../scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)ports.tcl
export IO_PLACER_H    = M4
export IO_PLACER_V    = M5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
include $(FLOW_DIR)backend.mk
