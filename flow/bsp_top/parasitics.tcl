# Wire estimates of the top
# The nets that decide the top's timing run between the strip and the lanes, 10 to 300 um, and the router
# takes such nets to M4 and above. Their estimate uses M4 and M5, not the platform's mean of all layers
# (32 ohm/um), which is set by short nets. Clock wires are taken at M5.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5
