# Top constraints in all three modes at both corners
# Narrow times the core on clk_b and shift on scan_clk, with hold paths that wide leaves out. Each mode's
# constraints are read in a scope of their own, since the file keeps its settings in plain variables.
set ::clock_tree_built 1
foreach mode {wide narrow shift} {
  set_mode $mode
  if { $mode ne "wide" } {
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  apply {{bsp_mode file} { source $file }} $mode $::env(TOP_CONSTRAINTS)
  set_propagated_clock [all_clocks]

  # In narrow and shift every lane mux is held on its core branch, so lane_clk clocks nothing inside
  # the lanes. Their views still carry lane_clk arcs at the scan pins, which would hold the scan inputs
  # to a lane_clk period. The flow leaves those clocks out of its repairs in these modes.
  if { $mode ne "wide" } {
    set_false_path -from [get_clocks lane_clk_*]
    set_false_path -to [get_clocks lane_clk_*]
  }

  # In the functional modes scan_en is 0, so the scan inputs reach no flop. The lane views still carry
  # setup arcs at their scan pins, whose nets from the south edge the flow may not buffer.
  if { $mode ne "shift" } {
    set_false_path -from [get_ports {scan_in[*]}]
  }
}
set_mode wide
