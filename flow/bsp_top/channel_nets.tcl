# Nets across the channels
# A west-column lane's clock and outputs reach the east edge through the channel below its row, and the
# core clock, scan_en and test_mode reach each lane across the same channel. No cell may stand there.
set block [ord::get_db_block]

# West lanes' outputs
# Double spacing on M2 and M3, where the router takes them into the crowded east edge.
if { [$block findNonDefaultRule channel_wide] eq "NULL" } {
  create_ndr -name channel_wide -width {M2 0.036 M3 0.036} -spacing *2
}
foreach lane {1 3 5 7} {
  foreach pin [get_pins u_lane$lane/out_*] {
    assign_ndr -ndr channel_wide -net [get_full_name [get_nets -of_objects $pin]]
  }
}

# Clocks, test controls and lane controls
# The router keeps clock nets at the default width whatever rule they carry: in run 010 every segment of
# the wide-rule clock nets came out tapered, and one row wire ran 125 um on M2. These nets are held to M6
# and M7 instead, which have the least resistance, about a quarter of M2's.
set long_nets {}
foreach lane {1 3 5 7} {
  lappend long_nets [get_full_name [get_nets -of_objects [get_pins u_lane$lane/lane_clk]]]
}
foreach lane {0 1 2 3 4 5 6 7} {
  foreach pin [list u_lane$lane/scan_en u_lane$lane/test_mode] {
    lappend long_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
  }
}

# An east lane's controls come from single port registers at the strip's edge over the same 150 um, and
# ctl_mute of lanes 0 and 4 went 5 to 31 ps over the lane view's slew limit on the wires that the router
# chose (run 017).
foreach lane {0 2 4 6} {
  foreach pin [get_pins u_lane$lane/ctl_*] {
    lappend long_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
set_net_routing -layers M6-M7 [get_nets $long_nets]

# The lane clock trunk in two stages of matched nets: the row nets from the core mux, and the lane nets
# from the row's drivers at the strip's east edge, each stage as long as its longest net within 2 um.
foreach stage {lane_clock_row* lane_clock_lane*} {
  set nets [get_nets -quiet $stage]
  if { [llength $nets] > 0 } {
    set_net_routing -layers M6-M7 -match_length 2 $nets
  }
}
