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

# Port buffers
# lane_rst_n meets the reset synchronizers, the mux branch clear and the gate at out_valid, ctl_narrow meets
# the lane mux's two request synchronizers, and out_valid is driven by that gate. Each port gets a buffer of
# its own, so that the top sees one cell at the pin. The placement holds the gate at out_valid as dont_touch,
# so it is released for the insertion.
set port_buffer BUFx12f_ASAP7_75t_L
set units [$block getDbUnitsPerMicron]
foreach port {lane_rst_n ctl_narrow out_valid} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set held {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch] } {
      lappend held [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set location [list [expr { [[$bterm getBBox] xCenter] / double($units) }] \
    [expr { [[$bterm getBBox] yCenter] / double($units) }]]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location $location \
    -buffer_name ${port}_buffer -net_name ${port}_port]
  set_dont_touch $buffer
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
