# Top clock tree, before it is built

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Pin clocks ahead of the core mux
# The mux's own flops (enables and request synchronizers) and its clock gates sit on the clock pins. The
# tree builder would balance them against the core tree, half a period late, and the enable would miss
# its gating check at the mux. Each pin gets one LVT buffer, and both nets are held, so that they stay a
# few microns of wire.
foreach port {clk_a clk_b scan_clk} {
  set net [[$block findBTerm $port] getNet]
  set box [[$block findBTerm $port] getBBox]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
    -location [list [expr { [$box xCenter] / double($units) }] [expr { [$box yCenter] / double($units) }]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}

# Clock cells
# Every cell between a clock pin and the registers, macros or lanes it reaches goes to LVT and is held.
# Timing repair sees the mux gates' gating checks as data ends and would resize them to any threshold.
set pending {}
foreach port {clk_a clk_b scan_clk obs_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set visited [dict create]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$iterm isOutputSignal] || [dict exists $visited [$inst getName]] || [$master isBlock]
         || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] } {
      continue
    }
    dict set visited [$inst getName] 1
    if { [regexp {^(.+_ASAP7_75t_)(R|SL)$} [$master getName] -> stem] } {
      $inst swapMaster [$db findMaster ${stem}L]
      puts "Clock cell [$inst getName]: [$master getName] -> ${stem}L"
    }
    $inst setDoNotTouch 1
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "Clock cells held at LVT: [dict size $visited]"

# Port buffers
# Every switching input has a buffer of its own at its pin, and hold repair can only pad behind it. The
# scan stitching left one scan input on a flop's SI pin directly. The new buffers are held, since repair
# took an unheld one out again. Clock pins and the held nets to the lanes are left out.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
       || [$bterm getName] in {clk_a clk_b scan_clk obs_clk} } {
    continue
  }
  # A buffer that synthesis left at the pin is held too, or repair may take it out later.
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    continue
  }
  set box [$bterm getBBox]
  set name [regsub -all {\W} [$bterm getName] _]
  set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$net getName] \
    -location [list [expr { [$box xCenter] / double($units) }] [expr { [$box yCenter] / double($units) }]] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered]
  set_dont_touch $buffer
  puts "Port buffer for [$bterm getName]"
}

# Hold delay at the top's scan outputs
# The scan outputs' budget counts from the mean arrival at the registers. Flat, that mean takes in the
# lanes' 40,000 flops, about 80 ps after the top's own, and the top's chains then missed hold at their
# scan_out by up to 35.4 ps at FF (run 015). Six BUFx2 behind each chain's end add about 55 ps there; the
# budget stays as it is, and setup to the tester has a period of 10 ns in shift.
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net [$bterm getNet]
  if { [$net isDoNotTouch] } {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr { [$box xCenter] / double($units) }] [expr { [$box yCenter] / double($units) + 2.0 }]]
  set buffers {}
  for {set stage 0} {$stage < 6} {incr stage} {
    lappend buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location $location \
      -buffer_name scan_out_hold_${index}_$stage -net_name scan_out_hold_${index}_$stage]
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  puts "Hold delay at scan_out\[$index\]"
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers that
# they talk to. Their pins leave the root nets now and join a register leaf after the tree is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] eq "bsp_lane" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL" } {
      lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins off the root nets: [llength $::sram_clock_pins]"

# Lane clock pins
# The lanes' trunk is built by hand once the tree stands (lane_clock.tcl). Until then their core_clk pins
# leave the root net, so that the tree builder neither buffers the trunk nor pads the top's tree for it.
set mux_or [$block findInst u_core_clock_mux.u_or]
$mux_or setDoNotTouch 0
$mux_or swapMaster [$db findMaster OR3x4_ASAP7_75t_L]
$mux_or setDoNotTouch 1

set ::lane_clock_pins {}
foreach lane {0 1 2 3 4 5 6 7} {
  set iterm [[$block findInst u_lane$lane] findITerm core_clk]
  lappend ::lane_clock_pins $iterm
  $iterm disconnect
}
puts "Lane clock pins off the root net: [llength $::lane_clock_pins]"


# Test controls into the lanes
# scan_en and test_mode are constant in every mode, so repair leaves their slew alone, but the lanes'
# views limit it (282 ps at scan_en). Each lane pin gets a buffer of its own at the strip's east edge, level
# with the pin, which drives the wire across the channel.
foreach port {scan_en test_mode} {
  foreach lane {0 1 2 3 4 5 6 7} {
    set box [[[$block findInst u_lane$lane] findITerm $port] getBBox]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins u_lane$lane/$port \
      -location [list [expr { $::env(STRIP_WIDTH) - 6.0 }] [expr { [$box yCenter] / double($units) }]] \
      -buffer_name ${port}_lane$lane -net_name ${port}_lane$lane]
    set_dont_touch $buffer
  }
}

source [file join $::env(FLOW_DIR) channel_nets.tcl]
