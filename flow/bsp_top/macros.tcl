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
set lane_width $::env(LANE_WIDTH)
set lane_height $::env(LANE_HEIGHT)
set west_column [expr { $strip_end + $channel }]
set east_column [expr { $west_column + $lane_width + $channel }]
foreach inst $lanes {
  regexp {(\d+)$} [$inst getName] -> lane
  set row [expr { $lane / 2 }]
  set x [expr { $lane % 2 == 0 ? $east_column : $west_column }]
  set y [expr { $die_north - $::env(NORTH_MARGIN) - $lane_height - $row * ($lane_height + $channel) }]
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
set y $core_north
foreach inst [by_name $observation] {
  set master [$inst getMaster]
  set y [expr { $y - [$master getHeight] / double($units) }]
  place $inst [expr { $strip_end - [$master getWidth] / double($units) }] $y R0
  set y [expr { $y - $spacing }]
}
