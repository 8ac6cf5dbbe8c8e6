# Lane pins by edge
# The top's pins crowd the south end of both side edges. An east-column lane's wires come in through the
# channel below its row, and a west-column lane's outputs leave through it, so that end is nearest for both.

# West faces the top's logic
set_io_pin_constraint -region left:1-25 -pin_names [concat \
  [get_ports core_rst_n] [get_ports sub_*] [get_ports tap_*] [get_ports ctl_*] [get_ports sts_*]]

# East faces the upconverter
set_io_pin_constraint -region right:1-15 -pin_names [concat \
  [get_ports out_*] [get_ports lane_clk] [get_ports lane_rst_n]]

# South carries test
set_io_pin_constraint -region bottom:* -pin_names [concat [get_ports scan_*] [get_ports test_mode]]

# Core clock and test controls at the west end of the south edge
# The top drives both lanes of a row from one wire along the channel below the row, which meets these pins
# head-on from below. They stand clear of the M5 strap pairs, on M5 tracks about 1 um apart,
# so that an east lane's wire is no longer than its west neighbour's by more than the lane pitch.
place_pin -pin_name core_clk -layer M5 -location {4.524 0} -force_to_die_boundary
place_pin -pin_name test_mode -layer M5 -location {5.484 0} -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location {6.444 0} -force_to_die_boundary
