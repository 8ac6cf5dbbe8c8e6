# Placed views of one level: DEF, netlist, and the lane's abstract

set design $::env(DESIGN)
set out $::env(OUT)

read_db $::env(RESULTS)/3_place.odb

write_def $out/$design.place.def
write_verilog -remove_cells {TAPCELL*} $out/$design.place.v

if { $design eq "bsp_lane" } {
  file mkdir $out/abstract
  write_abstract_lef -bloat_occupied_layers $out/abstract/bsp_lane.lef
}
