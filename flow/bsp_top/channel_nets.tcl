# Nets across the channels
# A west-column lane's clock and outputs reach the east edge through the channel below its row, and the
# core clock, scan_en and test_mode reach each east-column lane across the same channel. No cell may
# stand there, so these nets get wide wires, the clocks, scan_en and test_mode more than the outputs. That
# cuts their delay and slew across the 140 um.
set block [ord::get_db_block]

# The deck refuses an even multiple of the minimum width on M4 to M7, so those layers take three times it or
# none. M2 and M3, which the router still takes for nets that end at a lane pin, have no such rule. Wider
# wires on M4 shorted to their neighbours at the crowded pins of the east edge.
if { [$block findNonDefaultRule channel_wide] eq "NULL" } {
  create_ndr -name channel_wide -width {M2 0.036 M3 0.036} -spacing *2
}
if { [$block findNonDefaultRule channel_clock] eq "NULL" } {
  create_ndr -name channel_clock -width {M2 0.144 M3 0.144 M4 0.072 M5 0.072 M6 0.096 M7 0.096} -spacing *2
}

foreach lane {1 3 5 7} {
  assign_ndr -ndr channel_clock -net [get_full_name [get_nets -of_objects [get_pins u_lane$lane/lane_clk]]]
  foreach pin [get_pins u_lane$lane/out_*] {
    assign_ndr -ndr channel_wide -net [get_full_name [get_nets -of_objects $pin]]
  }
}
foreach lane {0 2 4 6} {
  foreach pin [list u_lane$lane/core_clk u_lane$lane/scan_en u_lane$lane/test_mode] {
    assign_ndr -ndr channel_clock -net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  }
}

# The lane clock trunk runs the height of the lane rows.
foreach net [get_nets -quiet lane_clock_trunk*] {
  assign_ndr -ndr channel_clock -net [get_full_name $net]
}
