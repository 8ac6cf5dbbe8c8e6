# Top (bsp_top): eight lanes in two columns, the top's logic and SRAMs in a strip along the west edge

export DESIGN_NAME     = bsp_top
export DESIGN_NICKNAME = bsp_top
export PLATFORM        = asap7

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)../bsp_lane/outline.mk

# Synthesis
export CORNER        = WC
export ASAP7_USE_VT  = LVT RVT SLVT
export CORNERS       = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(LANE_VIEWS)/bsp_lane.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/bsp_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LANE_VIEWS)/bsp_lane_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The strip holds 5,880 um2 of synthesized cells, their scan twins and 12% for tree and repair at 62%, beside the
# nine SRAMs and their halos. Rows of lanes and 8 um channels fill the height, with 4 um at the north edge.
# The east margin holds a column of port buffer rows outside the lanes' 2 um halo, 3.35 um wide, over which
# one M5 strap pair of the grid passes (x 346.98 um).
export STRIP_WIDTH   = 70.0
export CHANNEL_WIDTH = 8.0
export NORTH_MARGIN  = 4.0
export EAST_MARGIN   = 6.4
TOP_WIDTH  := $(shell echo "w = $(STRIP_WIDTH) + 2 * ($(CHANNEL_WIDTH) + $(LANE_WIDTH)) + $(EAST_MARGIN); scale = 0; n = w / 0.054 + 1; scale = 3; n * 0.054" | bc)
TOP_HEIGHT := $(shell echo "h = $(NORTH_MARGIN) + 4 * ($(LANE_HEIGHT) + $(CHANNEL_WIDTH)); scale = 0; n = h / 0.27 + 1; scale = 3; n * 0.27" | bc)
export DIE_AREA  = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(TOP_WIDTH) - 1.08" | bc) $(shell echo "$(TOP_HEIGHT) - 1.08" | bc)
export FLOW_DIR
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PRE_TAPCELL_TCL     = $(FLOW_DIR)port_rows.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)pins.tcl
export SCAN_CHAINS         = 10
# Chains start and end on the core clock, so that no scan port is timed from the observation clock
export SCAN_EDGE_CLOCK     = u_core_clock_mux.u_or/Y
export SCAN_EXCLUDE        = *clock_mux* *reset_sync*
export PDN_TCL             = $(FLOW_DIR)pdn.tcl

# Wire estimates from the floorplan on
export LAYER_PARASITICS_FILE = $(FLOW_DIR)parasitics.tcl

# Placement
export PLACE_DENSITY  = 0.68
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)../scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)spares.tcl
export IO_PLACER_H    = M4
export IO_PLACER_V    = M5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Back end
include $(FLOW_DIR)backend.mk
