# Top pins by edge

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_north [expr { double([[$block getDieArea] yMax]) / $units }]
set die_east [expr { double([[$block getDieArea] xMax]) / $units }]
set strip_end $::env(STRIP_WIDTH)
set channel $::env(CHANNEL_WIDTH)
set lane_height $::env(LANE_HEIGHT)

# West: composite input around the clocks and reset, in the gap of the SRAM column at mid-height
set middle [expr { $die_north / 2 + 23.0 }]
set_io_pin_constraint -region left:[expr { $middle - 20 }]-[expr { $middle + 20 }] \
  -pin_names [concat [get_ports in_data*] [get_ports in_valid] [get_ports clk_a] [get_ports clk_b] [get_ports rst_n]]

# East: lanes 0 to 7 from north to south. A lane's output pins sit at the south end of its east edge. An
# east-column lane's group lies beside them, a west-column lane's group beside the channel below its row,
# through which its wires come.
# Rows stand on the grid as the macro placement puts them.
set north_row [expr { floor(($die_north - $::env(NORTH_MARGIN) - $lane_height) / 0.27 + 1e-6) * 0.27 }]
set row_pitch [expr { floor(($lane_height + $channel) / 0.27 + 1e-6) * 0.27 }]
for { set lane 0 } { $lane < 8 } { incr lane } {
  set row [expr { $lane / 2 }]
  set top [expr { $north_row + $lane_height - $row * $row_pitch }]
  if { $lane % 2 == 0 } {
    set region "[expr { $top - $lane_height + 1 }]-[expr { $top - $lane_height + 16 }]"
  } else {
    set region "[expr { $top - $lane_height - $channel }]-[expr { $top - $lane_height }]"
  }
  set low [expr { 32 * $lane }]
  set high [expr { 32 * $lane + 31 }]
  set names {}
  for { set bit $low } { $bit <= $high } { incr bit } {
    lappend names "lane_data\[$bit\]"
  }
  lappend names "lane_valid\[$lane\]" "lane_clk\[$lane\]" "lane_rst_n\[$lane\]"
  set_io_pin_constraint -region right:$region -pin_names $names
}

# North: observation input over the strip's observation capture, register port over the west SRAM column
set_io_pin_constraint -region top:22-[expr { $strip_end - 1 }] -pin_names [get_ports obs_*]
set_io_pin_constraint -region top:1-21 -pin_names [get_ports reg_*]

# South: the top's chains and mode pins under the strip, each lane's chains under the lanes
set top_scan {mode_narrow scan_clk scan_en test_mode}
set lane_scan {}
for { set bit 0 } { $bit < [llength [get_ports scan_in*]] } { incr bit } {
  if { $bit < $::env(SCAN_CHAINS) } {
    lappend top_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
  } else {
    lappend lane_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
set_io_pin_constraint -region bottom:1-[expr { $strip_end - 1 }] -pin_names $top_scan
set_io_pin_constraint -region bottom:[expr { $strip_end + $channel }]-[expr { $die_east - 1 }] -pin_names $lane_scan
