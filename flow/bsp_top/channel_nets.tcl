# Nets across the channels
# A west-column lane's clock and outputs reach the east edge through the channel below its row, and the
# core clock, scan_en and test_mode reach each east-column lane across the same channel. No cell may
# stand there, so these nets get wide wires. The clocks, scan_en and test_mode get about nine times the
# minimum width, which cuts their delay and slew across the 140 um, and the outputs about five times.
set block [ord::get_db_block]

# Widths come from the layers' width tables, since the deck refuses an even multiple of the minimum width on
# M4 to M7. M2 and M3, which the router still takes for nets that end at a lane pin, have no such rule.
if { [$block findNonDefaultRule channel_wide] eq "NULL" } {
  create_ndr -name channel_wide -width {M2 0.054 M3 0.054 M4 0.12 M5 0.12 M6 0.16 M7 0.16} -spacing *2
}
if { [$block findNonDefaultRule channel_clock] eq "NULL" } {
  create_ndr -name channel_clock -width {M2 0.162 M3 0.162 M4 0.216 M5 0.216 M6 0.288 M7 0.288} -spacing *2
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
