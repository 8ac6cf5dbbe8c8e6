# Floorplan and scan targets of a placed level and of its flow settings

set design $::env(DESIGN)
read_db $::env(RESULTS)/3_place.odb
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set failures 0
set pending_misses 0

# A miss listed in signoff/pending (key floorplan-DESIGN-ITEM, no colon) is reported and does not fail the run.
set pending {}
if { [file exists signoff/pending] } {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    lappend pending [lindex [split [string trim $line]] 0]
  }
  close $file
}

proc result { item ok text } {
  global failures pending_misses pending design
  if { $ok } {
    puts "check: $text"
  } elseif { "floorplan-$design-$item" in $pending } {
    puts "PENDING: $text"
    incr pending_misses
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

proc setting { name } {
  set config [open $::env(CONFIG)]
  set text [read $config]
  close $config
  if { ![regexp -line "^export $name\\s*\\??=\\s*(.*)\$" $text -> value] } {
    return ""
  }
  return [string trim $value]
}

# Targets
set utilization_target 62.0
set utilization_allowance 8.0
set halo 2.0
set max_chain 1000
if { $design eq "bsp_lane" } {
  set sides {
    west {core_rst_n sub_* tap_* ctl_* sts_*}
    east {out_* lane_clk lane_rst_n}
    south {core_clk scan_* test_mode}
  }
  set top_layer M6
  set supply_pin_layer M6
} else {
  set sides {
    west {in_data* in_valid clk_a clk_b rst_n}
    east {lane_*}
    north {obs_* reg_*}
    south {mode_narrow scan_* test_mode}
  }
  set top_layer M7
  set supply_pin_layer M9
}

# Routing layers
result layers [expr { [setting MAX_ROUTING_LAYER] eq $top_layer }] \
  "routing layers end at [setting MAX_ROUTING_LAYER], target $top_layer"

# Pin sides
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { $layer ne $supply_pin_layer } {
          result pins 0 "supply pin $name on $layer, target $supply_pin_layer"
        }
      }
    }
    continue
  }
  set expected ""
  dict for { side patterns } $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set side [expr { [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                   [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside" }]
  if { $side ne $expected } {
    result pins 0 "pin $name on the $side side, target $expected"
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if { [[$pin_box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $top_layer] getRoutingLevel] } {
        result pins 0 "pin $name on $layer, above $top_layer"
      }
    }
  }
}
result pins 1 "pins checked against their sides and layers"

# Utilization and keep-outs
# Rows are cut around macros and halos, so their area is what cells can use.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] / $units * [$box dy] / $units }]
}
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] / $units * [$master getHeight] / $units }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * $cell_area / $row_area }]
if { $design eq "bsp_lane" } {
  result utilization [expr { $utilization <= $utilization_target && $utilization >= $utilization_target - $utilization_allowance }] \
    [format "utilization %.1f%% before tree and repair, target %.0f%% less up to %.0f points" \
      $utilization $utilization_target $utilization_allowance]
} else {
  result utilization 1 [format "utilization %.1f%% of the strip's rows" $utilization]
}

foreach macro $macros {
  set name [$macro getName]
  set orientation [$macro getOrient]
  set master_name [[$macro getMaster] getName]
  set margin $halo
  # SRAM pins lie on the left edge. The west column is mirrored so that its pins face east to the logic, and
  # the observation capture on the strip's east side faces west as drawn.
  set target [dict get {fakeram_256x64 MY fakeregfile_128x64 R0 bsp_lane R0} $master_name]
  result macros [expr { $orientation eq $target }] "$name in $orientation, target $target"
  set box [$macro getBBox]
  set core [$block getCoreArea]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                     [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  set overlaps 0
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      incr overlaps
    }
  }
  result macros [expr { $inside && $overlaps == 0 && [$macro isFixed] }] \
    "$name [expr { $inside ? "inside" : "outside" }] the core, [$macro getPlacementStatus], overlapping $overlaps macros"
  set reach [expr { int($margin * $units) }]
  set intruders 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set cell [$inst getBBox]
    set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
    set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
    if { $x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach } {
      incr intruders
    }
  }
  result macros [expr { $intruders == 0 }] "$name keeps $margin um clear of cells ($intruders inside)"
}

# Channels between lanes
# Every cell of the top stands outside the box that holds the lanes, so the channels between them stay plain.
# The port buffer rows lie along its east and south sides.
set lane_boxes [lmap macro $macros { expr { [[$macro getMaster] getName] eq "bsp_lane" ? [$macro getBBox] : [continue] } }]
if { [llength $lane_boxes] > 0 } {
  set west [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box xMin }]]
  set east [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box xMax }]]
  set south [tcl::mathfunc::min {*}[lmap box $lane_boxes { $box yMin }]]
  set north [tcl::mathfunc::max {*}[lmap box $lane_boxes { $box yMax }]]
  set in_channels 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMax] > $west && [$cell xMin] < $east && [$cell yMax] > $south && [$cell yMin] < $north } {
      incr in_channels
    }
  }
  result channels [expr { $in_channels == 0 }] "$in_channels cells between the lanes"
}

# Supplies
# Every supply pin of a cell or block must sit on a supply net, and each supply net needs its grid and a pin.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_supplies
    }
  }
}
result supplies [expr { $open_supplies == 0 }] "$open_supplies supply pins of cells and blocks left unconnected"
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    set wires [llength [$net getSWires]]
    set pins [llength [$net getBTerms]]
    result supplies [expr { $wires > 0 && $pins > 0 }] "supply net [$net getName] has $wires special wirings and $pins pins"
  }
}

# Scan chains
# Repair may have put buffers or inverter pairs on the chain, so each link is followed through them. A flop in
# mid-chain can also drive an output port, so a port ends the chain only where no scan input follows.
proc next_link { net } {
  set nets [list $net]
  set port {}
  for { set depth 0 } { $depth < 8 && [llength $nets] } { incr depth } {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master_name [[[$iterm getInst] getMaster] getName]
        if { $pin eq "SI" } {
          return [list flop [$iterm getInst]]
        }
        if { [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master_name] } {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" && ![llength $port] } {
          set port [list port [$bterm getName]]
        }
      }
    }
    set nets $further
  }
  return $port
}

set flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr flops
  }
}
set chained 0
set index 0
while { [set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL" } {
  set net [$scan_in getNet]
  set length 0
  set end "no scan_out"
  while { [llength [set link [next_link $net]]] } {
    lassign $link kind item
    if { $kind eq "port" } {
      set end $item
      break
    }
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if { $length > 0 } {
    result chains [expr { $length <= $max_chain && $end eq "scan_out\[$index\]" }] \
      "chain $index has $length flops from scan_in\[$index\] to $end"
    incr chained $length
  }
  incr index
}
result chains [expr { $chained == $flops && $flops > 0 }] "$chained of $flops scan flops on chains"

if { $failures > 0 } {
  puts "FAIL: $design misses $failures floorplan or scan targets"
  exit 1
}
if { $pending_misses > 0 } {
  puts "PASS: $design meets its floorplan and scan targets but for $pending_misses pending misses"
} else {
  puts "PASS: $design meets its floorplan and scan targets"
}
