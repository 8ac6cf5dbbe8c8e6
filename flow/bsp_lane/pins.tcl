# Lane pins by edge
# The top's pins crowd the south end of both side edges. An east-column lane's wires come in through the
# channel below its row, and a west-column lane's outputs leave through it, so that end is nearest for both.

# West faces the top's logic
set_io_pin_constraint -region left:1-25 -pin_names [concat \
  [get_ports core_clk] [get_ports core_rst_n] \
  [get_ports sub_*] [get_ports tap_*] [get_ports ctl_*] [get_ports sts_*]]

# East faces the upconverter
set_io_pin_constraint -region right:1-15 -pin_names [concat \
  [get_ports out_*] [get_ports lane_clk] [get_ports lane_rst_n]]

# South carries test
set_io_pin_constraint -region bottom:* -pin_names [concat \
  [get_ports scan_*] [get_ports test_mode]]
