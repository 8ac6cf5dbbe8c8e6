# Netlist and estimated parasitics of an unrouted top database, for flat timing

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(FLOW_DIR)/bsp_top/parasitics.tcl

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)/bsp_top.v
estimate_parasitics -placement -spef_file $::env(OUT)/bsp_top.spef
