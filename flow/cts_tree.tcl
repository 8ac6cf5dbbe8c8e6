# Lane clock tree, before it is built

# The flow's constraints are those of the wide mode, in which the core branch of the lane mux is held off.
# The tree is built with that branch live, so that core_clk reaches the output domain through the mux and
# the tree balances it against the core flops, as narrow mode needs.
unset_case_analysis [get_pins u_lane_clock_mux.u_branch_core.u_and/Y]

# Clock cells from synthesis (mux gates, clock gates, the inverters of falling-edge flops) go to LVT and
# stay there. Timing repair sees their gating checks as data ends and would resize them to any threshold.
source [file join [file dirname [info script]] clock_network.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
foreach port {core_clk lane_clk} {
  dict for { name master } [lindex [clock_network $port] 1] {
    set inst [$block findInst $name]
    if { [regexp {^(.+_ASAP7_75t_)(R|SL)$} $master -> stem] } {
      $inst swapMaster [$db findMaster ${stem}L]
      puts "Clock cell $name: $master -> ${stem}L"
    }
    $inst setDoNotTouch 1
  }
}
