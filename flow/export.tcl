# Placed views of one level: DEF, netlist, and the lane's abstract

set design $::env(DESIGN)
set out $::env(OUT)

read_db $::env(RESULTS)/3_place.odb

write_def $out/place/$design.def
write_verilog -remove_cells {TAPCELL*} $out/place/$design.v

if { $design eq "bsp_lane" } {
  write_abstract_lef -bloat_occupied_layers $out/views/bsp_lane.lef
}
