# Lane pins by edge

# West faces the top's logic
set_io_pin_constraint -region left:* -pin_names [concat \
  [get_ports core_clk] [get_ports core_rst_n] \
  [get_ports sub_*] [get_ports tap_*] [get_ports ctl_*] [get_ports sts_*]]

# East faces the upconverter
set_io_pin_constraint -region right:* -pin_names [concat \
  [get_ports out_*] [get_ports lane_clk] [get_ports lane_rst_n]]

# South carries test
set_io_pin_constraint -region bottom:* -pin_names [concat \
  [get_ports scan_*] [get_ports test_mode]]
