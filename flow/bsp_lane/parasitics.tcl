# Wire estimates of the lane
# Clock wires are taken at M5, where the tree's trunks are routed. The platform's clock value (51 ohm/um)
# is an average over all layers and makes the tree look slower than it is.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
