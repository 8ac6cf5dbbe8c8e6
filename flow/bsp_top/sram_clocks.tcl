# SRAM clock pins back on the register tree
# Each pin joins the leaf of its own root's tree that stands nearest, so that the SRAM is clocked with the
# registers beside it. Only leaves reached through buffers alone count, never those behind a clock gate.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  set pin_box [$pin getBBox]
  set best ""
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    set driver ""
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK" } {
        set clocks_registers 1
      } elseif { [string match BUF* [$master getName]] } {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { !$clocks_registers || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $net]
    }
  }
  if { $best eq "" } {
    error "No register leaf on [$root getName] for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  lassign $best distance leaf

  # An SRAM's clock pin on a leaf arrived 50 to 80 ps after the registers beside it, so it takes the net one
  # level up, ahead of the leaf's buffer.
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  foreach iterm [$parent getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr { abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]) }]
    }
  }
  $pin connect $parent
  puts [format "SRAM clock %s/%s on %s, driver %.1f um away" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$parent getName] [expr { double($distance) / $units }]]

  # Every pin gets a buffer of its own beside it, which stands in for the leaf's buffer. The observation
  # capture has few registers, some 20 to 90 um from its regfiles, whose pins would otherwise see a slew over
  # the limit, and with the buffer on far pins only, the SRAMs spread from 10 ps before the registers to 5 ps
  # after them (run 014).
  set name [regsub -all {\W} "[[$pin getInst] getName]_[[$pin getMTerm] getName]" _]
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] \
    -location [list [expr { double([$pin_box xMin]) / $units }] [expr { double([$pin_box yMin]) / $units }]] \
    -buffer_name ${name}_buffer -net_name ${name}_clock]
  set_dont_touch $buffer
}
