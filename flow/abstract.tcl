# Abstract and timing view of the routed lane, one corner a session
# With several corners loaded, every view would take the slow clock-to-output. The SDC's view mode leaves
# both mux branches live and the clock pins undriven, so that the top times out_* from either clock and no
# port driver counts into the arcs.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/6_final.odb

set ::clock_tree_built 1
set bsp_mode views
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef

# The model carries the tree's insertion, which the top's tree balances to.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bsp_lane_$::env(CORNER) $::env(OUT)/views/bsp_lane_$::env(CORNER).lib

if { $::env(CORNER) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/views/bsp_lane.lef
}
