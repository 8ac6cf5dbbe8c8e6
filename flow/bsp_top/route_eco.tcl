# ECOs on the routed top, which the flow sources inside a procedure after its detailed route and before fill:
# first the core mux's output stage (mux_eco.tcl), then the sizes of the two buffers that delay the top's
# tree (root_delay_eco.tcl), which are judged with the mux in its final form, then the hold pads that the
# chosen sizes call for (hold_pad_eco.tcl), and last a buffer for each lane input whose slew the detailed
# route took past the repair's margin (slew_pad_eco.tcl).
source [file join $::env(FLOW_DIR) mux_eco.tcl]
source [file join $::env(FLOW_DIR) root_delay_eco.tcl]
source [file join $::env(FLOW_DIR) hold_pad_eco.tcl]
source [file join $::env(FLOW_DIR) slew_pad_eco.tcl]
