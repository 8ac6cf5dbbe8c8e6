# Lane global route

# Clock trunks on M4 and M5, as their wire estimate assumes
set_routing_layers -clock M4-M5

# The flow's repairs on the global route see all three modes.
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] modes.tcl]
