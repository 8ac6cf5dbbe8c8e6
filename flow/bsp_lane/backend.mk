# Lane back end: clock tree, routing and finishing

BACKEND_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# The flow forgets SDC_FILE after synthesis, and the hooks read the constraints again behind the tree.
export LANE_CONSTRAINTS = $(abspath $(BACKEND_DIR)../../constraints/bsp_lane.sdc)

# Wire estimates
export LAYER_PARASITICS_FILE = $(BACKEND_DIR)parasitics.tcl

# Clock tree
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(BACKEND_DIR)../cts_tree.tcl
export POST_CTS_TCL           = $(BACKEND_DIR)../cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair, in ps like the constraints
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN  = 15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)../route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_DIR)../route_check.tcl
