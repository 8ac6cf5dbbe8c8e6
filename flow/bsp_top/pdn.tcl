# Top power grid: M1/M2 rails and M5/M6 straps in the strip, M7 straps over everything, M8/M9 mesh

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and strip straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 crosses the lanes' M6 supply pins every 5.4 um on each rail, so the drop along those pins stays small.
# At 10.8 um the lane's output drivers in its south-east corner dropped 4.5 mV on VSS, 10.7 um from the last
# crossing.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7

# Mesh
# M8 and M9 carry nothing but power, and their sheet resistance is as high as the lower layers', so the
# mesh takes the widest strap that M8 allows on half the bump pitch of each rail.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 5.4

# Vias
# The cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4
# Each SRAM draws 4 mW through an 8.4 um wide array, about six times the strip's density, and one or two
# strip straps on M5 crossed it, so the regfiles dropped 12.8 mV on VDD. Their own M5 straps every 1.08 um
# reach every pin stripe many times and hand the current up to the strip's M6.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M2 M5}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Lane supply pins on M6, reached from the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells bsp_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
