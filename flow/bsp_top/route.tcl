# Top global route

# Clock trunks from M4 up, as their wire estimate assumes. Over the lanes only M7 is free.
set_routing_layers -clock M4-M7

# The channel nets keep their rule from the tree step, which is given again here.
source [file join $::env(FLOW_DIR) channel_nets.tcl]

# The flow's repairs on the global route see all three modes.
source [file join $::env(FLOW_DIR) .. slack.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]
