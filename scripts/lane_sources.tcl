# Supply points of the lane where the top's M7 straps cross its M6 pins, as TOML for the lane's [power] table
# The lane's own IR run takes its current only at these points, so the drop along its M6 pins is counted.

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set instance [$block findInst $::env(LANE_INSTANCE)]
if { $instance eq "NULL" || [$instance getOrient] ne "R0" } {
  error "lane_sources: $::env(LANE_INSTANCE) is missing or not placed R0"
}
set box [$instance getBBox]
set origin_x [$box xMin]
set origin_y [$box yMin]

puts "\[power\]"
foreach net {VDD VSS} {
  # The lane's pins, from its abstract
  set pins {}
  foreach mpin [[[$instance getMaster] findMTerm $net] getMPins] {
    foreach pin_box [$mpin getGeometry] {
      if { [[$pin_box getTechLayer] getName] eq "M6" } {
        lappend pins [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      }
    }
  }

  # The top's straps over it
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] ne "M7" } {
        continue
      }
      set x [expr { ([$wire xMin] + [$wire xMax]) / 2 - $origin_x }]
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        set y [expr { ($y0 + $y1) / 2 }]
        if { $x < $x0 || $x > $x1 || [$wire yMin] > $y + $origin_y || [$wire yMax] < $y + $origin_y } {
          continue
        }
        lappend points [format {["M6", %.3f, %.3f]} [expr { double($x) / $units }] [expr { double($y) / $units }]]
      }
    }
  }
  set points [lsort -unique -dictionary $points]
  if { [llength $points] == 0 } {
    error "lane_sources: no crossing of the top's M7 straps with the lane's $net pins"
  }
  puts "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
