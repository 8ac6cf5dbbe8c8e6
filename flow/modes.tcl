# All three modes at both corners
# Narrow and shift time hold on paths that wide leaves out: core flops into the output domain, which
# narrow clocks from core_clk, and the scan hops into it. Each mode's constraints are read in a scope
# of their own, since the file keeps its settings in plain variables.
set ::clock_tree_built 1
foreach mode {wide narrow shift} {
  set_mode $mode
  if { $mode ne "wide" } {
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  apply {{bsp_mode file} { source $file }} $mode $::env(LANE_CONSTRAINTS)
  set_propagated_clock [all_clocks]
}
set_mode wide
