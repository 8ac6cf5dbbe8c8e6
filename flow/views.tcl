# Timing view of the placed lane at one corner
# Each corner is written in a session of its own, since with several loaded every view takes the slow
# clock-to-output. The SDC's view mode leaves the clock pins undriven, so their driver does not count into every arc.

read_db $::env(RESULTS)/3_place.odb
foreach lib $::env(LIBS) {
  read_liberty $lib
}

set bsp_mode views
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name bsp_lane_$::env(CORNER) $::env(OUT)/views/bsp_lane_$::env(CORNER).lib
