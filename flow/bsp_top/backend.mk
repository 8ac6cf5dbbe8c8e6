# Top back end: clock tree, routing and finishing

TOP_BACKEND_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# The flow forgets SDC_FILE after synthesis, and the hooks read the constraints again behind the tree.
export TOP_CONSTRAINTS = $(abspath $(TOP_BACKEND_DIR)../../constraints/bsp_top.sdc)

# Clock tree
# The lane's own clock report gives the insertion behind each lane's core_clk pin.
export LANE_CLOCKS            = $(LANE_VIEWS)/clocks.txt
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The builder spends skew on setup unless it is bounded, and the top's registers spread over 125 ps without
# a bound. 40 ps leaves the rest of the 100 ps core budget to the lanes.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 40
export PRE_CTS_TCL            = $(TOP_BACKEND_DIR)cts_tree.tcl
export POST_CTS_TCL           = $(TOP_BACKEND_DIR)cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair, in ps like the constraints
# Detailed routing took up to 36 ps from the global route's setup slack inside the top, so repair keeps 30 ps.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN  = 15

# Routing
# Sign-off's extraction gave the long nets from the strip into lane pins about a fifth more slew than the
# flow's own (ctl_mute of lane 4 at 322.7 ps against the view's 278.4 ps limit, 266.4 ps in the flow, run
# 025), so the repair on the global route keeps 20% of each slew limit in hand.
export SLEW_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_BACKEND_DIR)route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_BACKEND_DIR)route_check.tcl
# Once the routing stands, the core mux's OR becomes a NOR3 and an inverter (mux_eco.tcl), and the two
# buffers that delay the top's tree get the sizes that suit this layout's arrivals (root_delay_eco.tcl).
export POST_DETAIL_ROUTE_TCL = $(TOP_BACKEND_DIR)route_eco.tcl

# Finishing
# The lanes' own layout is merged into the top's GDS. The SRAMs have none.
export ADDITIONAL_GDS       = $(LANE_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_BACKEND_DIR)mesh_rc.tcl
