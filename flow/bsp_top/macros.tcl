# Lane and SRAM placement
# The west column of the strip holds the tap library (south) and the reference capture (north), mirrored so
# that their pins on the left edge face the logic. The observation capture stands at the north end of the
# east side of the strip, facing west. A gap in the west column at mid-height lets the composite input in.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr { double([$core xMin]) / $units }]
set core_south [expr { double([$core yMin]) / $units }]
set core_north [expr { double([$core yMax]) / $units }]
set die_north [expr { double([[$block getDieArea] yMax]) / $units }]
set strip_end $::env(STRIP_WIDTH)
set channel $::env(CHANNEL_WIDTH)
set spacing 4.0

# Snap down to the placement grid, so that rows and tracks line up and nothing leaves the core
proc snap { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

proc place { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] [snap $y 0.27]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc by_name { insts } {
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $insts]
}

set lanes {}
set tap_library {}
set reference {}
set observation {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { $master eq "bsp_lane" } {
    lappend lanes $inst
  } elseif { $master eq "fakeregfile_128x64" } {
    lappend observation $inst
  } elseif { $master eq "fakeram_256x64" && [string match *tap_library* $name] } {
    lappend tap_library $inst
  } elseif { $master eq "fakeram_256x64" } {
    lappend reference $inst
  }
}

# Lanes: row r holds lane 2r in the east column and lane 2r+1 in the west column, rows from the north
# The lane pitch is snapped down to the grid as a whole, so that every channel is the same and none is wider
# than planned.
set lane_width $::env(LANE_WIDTH)
set lane_height $::env(LANE_HEIGHT)
set west_column [snap [expr { $strip_end + $channel }] 0.054]
set east_column [expr { $west_column + [snap [expr { $lane_width + $channel }] 0.054] }]
set north_row [snap [expr { $die_north - $::env(NORTH_MARGIN) - $lane_height }] 0.27]
set row_pitch [snap [expr { $lane_height + $channel }] 0.27]
foreach inst $lanes {
  regexp {(\d+)$} [$inst getName] -> lane
  set row [expr { $lane / 2 }]
  set x [expr { $lane % 2 == 0 ? $east_column : $west_column }]
  set y [expr { $north_row - $row * $row_pitch }]
  place $inst $x $y R0
}

# West column of the strip
set y $core_south
foreach inst [by_name $tap_library] {
  place $inst $core_west $y MY
  set y [expr { $y + [[$inst getMaster] getHeight] / double($units) + $spacing }]
}
set y $core_north
foreach inst [by_name $reference] {
  set y [expr { $y - [[$inst getMaster] getHeight] / double($units) }]
  place $inst $core_west $y MY
  set y [expr { $y - $spacing }]
}

# Observation capture, east side of the strip at its north end
# The regfiles stand 12 um in from the strip's edge, so that the lane port registers and the lane clock
# drivers of rows 0 and 1 keep the edge, as those of rows 2 and 3 do.
set edge_column 12.0
set y $core_north
foreach inst [by_name $observation] {
  set master [$inst getMaster]
  set y [expr { $y - [$master getHeight] / double($units) }]
  place $inst [expr { $strip_end - $edge_column - [$master getWidth] / double($units) }] $y R0
  set y [expr { $y - $spacing }]
}

# Lane driver registers
# Each lane's tap bus, controls, sub_valid and reset come from its own registers (u_lane_port<k>), which
# stand at the east edge of the strip level with the lane's west pins at the south end of its row. The two
# lanes of a row share one region. Where a memory stands at that edge, the region moves west of its halo.
set pin_band 26.0
set depth 10.0
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set memories [concat $tap_library $reference $observation]

foreach inst $lanes {
  regexp {(\d+)$} [$inst getName] -> lane
  set lane_south([expr { $lane / 2 }]) [expr { double([[$inst getBBox] yMin]) / $units }]
}

foreach row [lsort -integer [array names lane_south]] {
  set south $lane_south($row)
  set north [expr { $south + $pin_band }]
  set east $strip_end
  set moved 1
  while { $moved } {
    set moved 0
    foreach memory $memories {
      set box [$memory getBBox]
      set west_edge [expr { double([$box xMin]) / $units - $halo }]
      set east_edge [expr { double([$box xMax]) / $units + $halo }]
      set low [expr { double([$box yMin]) / $units - $halo }]
      set high [expr { double([$box yMax]) / $units + $halo }]
      if { $high > $south && $low < $north && $east_edge > $east - $depth && $west_edge < $east } {
        set east $west_edge
        set moved 1
      }
    }
  }
  set east [snap $east 0.054]
  set west [snap [expr { $east - $depth }] 0.054]

  set region [odb::dbRegion_create $block lane_port_row$row]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr { round($west * $units) }] [expr { round($south * $units) }] \
    [expr { round($east * $units) }] [expr { round($north * $units) }]

  set members 0
  foreach inst [$block getInsts] {
    if { [regexp {^u_lane_port(\d+)\.} [$inst getName] -> lane] && $lane / 2 == $row } {
      $region addInst $inst
      incr members
    }
  }
  puts [format "Lane driver region row %d: x %.2f to %.2f, y %.2f to %.2f, %d cells" \
    $row $west $east $south $north $members]
}

# Core clock mux
# The mux stands at the strip's east edge level with the middle of the lane rows' channels, beside the lane
# clock trunk, so that its weak OR drives a short net and the row drivers carry the long wires.
set trunk_y [expr { ($lane_south(0) + $lane_south(3)) / 2.0 - $channel / 2.0 }]
set mux_region [odb::dbRegion_create $block core_clock_mux]
$mux_region setRegionType INCLUSIVE
odb::dbBox_create $mux_region [expr { round(($strip_end - 20.0) * $units) }] [expr { round(($trunk_y - 8.0) * $units) }] \
  [expr { round(($strip_end - 10.0) * $units) }] [expr { round(($trunk_y + 8.0) * $units) }]
set members 0
foreach inst [$block getInsts] {
  if { [string match u_core_clock_mux.* [$inst getName]] } {
    $mux_region addInst $inst
    incr members
  }
}
puts [format "Core clock mux region: y %.2f to %.2f, %d cells" [expr { $trunk_y - 8.0 }] [expr { $trunk_y + 8.0 }] $members]
