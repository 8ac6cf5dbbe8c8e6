# Lane power grid: M1/M2 rails, M5/M6 straps, supply pins on M6

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name lane -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# M6 is the pin layer that the top's M7 straps land on, so it runs the full width.
# The offset centres the 47 M5 pairs across the core. With the pairs flush west, the last one stood 4 um
# short of the east edge, and the output drivers beyond it, fed along the M2 rails alone, dropped 3.9 mV.
# At a pitch of 5.4 um the output drivers at the east edge's south end still dropped 3.25 mV (0.46%), most
# of it along the M2 rails between the pairs, so the pairs stand every 2.7 um.
# Offsets count from the core's corner, 0.81 um inside the die: the straps stand where they stood over the
# earlier core at 1.08 um, M5's first pair at x = 2.004 um and M6's first strap at y = 1.593 um.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.194
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.783 -extend_to_boundary

# Vias
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
