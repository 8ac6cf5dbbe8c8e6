# Lane clock trunk, built once the top's tree stands

# The lanes' flops sit about 170 ps behind their core_clk pins, so the pins must be reached early and alike.
# The core mux stands at the strip's east edge level with the middle of the lane rows. Beside it, one
# buffer for each row drives that row's two lane drivers, which stand at the strip's east edge level with
# the channel below the row. Each lane driver feeds one lane pin at the lane's south-west corner. The
# router keeps every wire at the default width, so the wires are matched instead: the four row nets are
# routed as long as the longest, and so are the eight lane nets, which gives the west lanes and the near
# rows the same delay and slew as the far ones (channel_nets.tcl). A memory at the strip's east edge pushes
# a row's lane drivers west of its halo. The trunk hangs on the root net, ahead of the top's own tree.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set mux_or [$block findInst u_core_clock_mux.u_or]
set root [[$mux_or findITerm Y] getNet]
lassign [$mux_or getLocation] mux_x mux_y
set mux_x [expr { double($mux_x) / $units }]
set mux_y [expr { double($mux_y) / $units }]

# Top tree delay
# Built alone, the top's tree reaches its flops about 45 ps earlier than the lanes' flops allow within the
# core skew, so two buffers at the root delay it. They also leave the mux's OR with five light loads. The
# first one's size sets the delay: with two BUFx6f the top's flops and SRAMs came to 312.6 to 340.3 ps and
# the core skew to 100.8 ps (run 015), with a BUFx4 first to 323.8 to 351.4 ps and 89.0 ps (run 016).
# The clock gates on the root net are held, and insert_buffer refuses held loads, so they are released
# for the step.
set tree_loads {}
set held {}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] } {
    lappend tree_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { [[$iterm getInst] isDoNotTouch] } {
      lappend held [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
}
set last [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $tree_loads -location [list $mux_x $mux_y] \
  -buffer_name top_clock_delay1 -net_name top_clock_delay1]
set first [insert_buffer -buffer_cell BUFx5_ASAP7_75t_L -load_pins [get_full_name $last]/A \
  -location [list $mux_x $mux_y] -buffer_name top_clock_delay0 -net_name top_clock_delay0]
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach buffer [list $first $last] {
  set inst [$block findInst [get_full_name $buffer]]
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setSigType CLOCK
}

foreach iterm $::lane_clock_pins {
  $iterm connect $root
}

proc trunk_buffer { cell pins x y name } {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name $name]
  lappend ::trunk_buffers [get_full_name $buffer]
  return [get_full_name $buffer]
}

# The flow drops MACRO_PLACE_HALO after the floorplan, so its 2 um stands here.
set halo 2.0
set memories {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "bsp_lane" } {
    lappend memories $inst
  }
}

set ::trunk_buffers {}
set rows {}
set channels {}
foreach row {0 1 2 3} {
  set box [[[$block findInst u_lane[expr { 2 * $row }]] findITerm core_clk] getBBox]
  set channel_y [expr { double([$box yMin]) / $units - $::env(CHANNEL_WIDTH) / 2.0 }]
  lappend channels $channel_y
  set x [expr { $::env(STRIP_WIDTH) - 3.0 }]
  foreach memory $memories {
    set mbox [$memory getBBox]
    if { [$mbox yMin] / double($units) - $halo < $channel_y + 2.0 && [$mbox yMax] / double($units) + $halo > $channel_y - 2.0
         && [$mbox xMax] / double($units) + $halo > $x - 2.0 } {
      set x [expr { min($x, [$mbox xMin] / double($units) - $halo - 2.0) }]
    }
  }
  set drivers {}
  foreach lane [list [expr { 2 * $row }] [expr { 2 * $row + 1 }]] {
    lappend drivers [trunk_buffer BUFx24_ASAP7_75t_L u_lane$lane/core_clk $x $channel_y lane_clock_lane$lane]/A
  }
  lappend rows $drivers
}
set trunk_y [expr { ([lindex $channels 0] + [lindex $channels 3]) / 2.0 }]
foreach row {0 1 2 3} {
  trunk_buffer BUFx24_ASAP7_75t_L [lindex $rows $row] [expr { $::env(STRIP_WIDTH) - 6.0 }] $trunk_y lane_clock_row$row
}

# The trunk is held, so that the tree builder balances the rest against it and leaves it as it is. Its nets
# are marked as clock nets.
foreach name $::trunk_buffers {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
  [[$inst findITerm Y] getNet] setSigType CLOCK
}
puts "Lane clock trunk: [llength $::trunk_buffers] buffers from [$root getName]"

source [file join $::env(FLOW_DIR) channel_nets.tcl]
