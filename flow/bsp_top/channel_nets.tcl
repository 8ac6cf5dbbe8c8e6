# Nets across the channels
# A west-column lane's clock and outputs reach the east edge through the channel below its row, and the
# core clock, scan_en and test_mode reach each east-column lane across the same channel. No cell may
# stand there, so these nets get wires of twice the width and spacing, which halves their resistance.
if { [[ord::get_db_block] findNonDefaultRule channel_wide] eq "NULL" } {
  create_ndr -name channel_wide -width *2 -spacing *2
}

set channel_pins {}
foreach lane {1 3 5 7} {
  lappend channel_pins {*}[get_pins u_lane$lane/lane_clk] {*}[get_pins u_lane$lane/out_*]
}
foreach lane {0 2 4 6} {
  lappend channel_pins {*}[get_pins u_lane$lane/core_clk] {*}[get_pins u_lane$lane/scan_en] \
    {*}[get_pins u_lane$lane/test_mode]
}
foreach pin $channel_pins {
  assign_ndr -ndr channel_wide -net [get_full_name [get_nets -of_objects $pin]]
}
