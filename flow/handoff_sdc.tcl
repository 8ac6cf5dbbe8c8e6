# Constraints of one level and mode as plain SDC, on the routed netlist

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# The port delays count from the register nearest the mean clock arrival, which the constraints look up on the
# extracted tree, so the SPEF is read before them.
read_spef $::env(SPEF)

set ::clock_tree_built 1
set bsp_mode $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT)
