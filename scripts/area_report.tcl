# Utilization, channels between lanes and SLVT share of one level, from its DEF

set level $::env(LEVEL)
set result $::env(RESULT)
set utilization_target 62.0
set utilization_allowance 8.0
set channel_plan $::env(CHANNEL_WIDTH)
set slvt_limit 32.0

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set units [expr { double([$block getDefUnits]) }]
set rows {}

proc row { item value limit verdict } {
  upvar rows rows
  lappend rows [format "%-6s %-34s %18s %16s  %s" $::level $item $value $limit $verdict]
}

# Cell count and area
# Fill and decap are left out, taps are counted, as in the sign-off placement figures. Spare gates and
# their tie cells (spare_*) serve no function yet, so they are counted apart.
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [$master getWidth] / $units * [$master getHeight] / $units }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] eq "CORE_SPACER" || [string match -nocase *DECAP* $name] || [string match FILLER* $name] } {
    continue
  }
  if { [string match spare_* [$inst getName]] } {
    incr spares
    set spare_area [expr { $spare_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    continue
  }
  incr cells
  if { [string match *_SL $name] } {
    incr slvt
  }
}

# Utilization
# The lane is judged over its core. The top's rows lie only in its strip, so its figure is the cells over
# those rows, for information.
if { $level eq "lane" } {
  set core [$block getCoreArea]
  set core_area [expr { [$core dx] / $units * [$core dy] / $units }]
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  set low [expr { $utilization_target - $utilization_allowance }]
  set verdict [expr { $utilization <= $utilization_target && $utilization >= $low ? "PASS" : "FAIL" }]
  row "utilization of the core" [format "%.1f %%" $utilization] [format "%.0f..%.0f %%" $low $utilization_target] $verdict
} else {
  set row_area 0.0
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    set row_area [expr { $row_area + [$box dx] / $units * [$box dy] / $units }]
  }
  set utilization [expr { 100.0 * $cell_area / $row_area }]
  row "utilization of the rows" [format "%.1f %%" $utilization] "-" "info"
}

# SLVT share
if { $cells == 0 } {
  row "SLVT share" "no cells" [format "<= %.0f %%" $slvt_limit] FAIL
} else {
  set share [expr { 100.0 * $slvt / $cells }]
  row "SLVT share ($slvt of $cells)" [format "%.1f %%" $share] [format "<= %.0f %%" $slvt_limit] \
    [expr { $share <= $slvt_limit ? "PASS" : "FAIL" }]
}

# Spares
row "spare cells and ties" [format "%d, %.1f um2" $spares $spare_area] "-" "info"

# Channels between lanes
# Each lane is paired with its nearest neighbour to the east and to the north whose side overlaps its own.
# A channel may not be wider than 8 um, nor narrower than the plan by more than one step of the placement
# grid (0.054 um across, 0.27 um along the rows), and holds no cell.
if { $level eq "top" } {
  set lanes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "bsp_lane" } {
      lappend lanes $inst
    }
  }
  if { [llength $lanes] != 8 } {
    row "lane instances" [llength $lanes] 8 FAIL
  }
  set tolerance [expr { 1.0 / $units }]
  set channels 0
  foreach lane $lanes {
    set box [$lane getBBox]
    foreach direction {east north} {
      set nearest ""
      foreach other $lanes {
        if { $other eq $lane } {
          continue
        }
        set other_box [$other getBBox]
        if { $direction eq "east" } {
          set overlap [expr { min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin]) }]
          set gap [expr { ([$other_box xMin] - [$box xMax]) / $units }]
        } else {
          set overlap [expr { min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin]) }]
          set gap [expr { ([$other_box yMin] - [$box yMax]) / $units }]
        }
        if { $overlap > 0 && $gap >= 0 && ($nearest eq "" || $gap < [lindex $nearest 1]) } {
          set nearest [list $other $gap]
        }
      }
      if { $nearest eq "" } {
        continue
      }
      lassign $nearest other gap
      set other_box [$other getBBox]
      if { $direction eq "east" } {
        set x0 [$box xMax]; set x1 [$other_box xMin]
        set y0 [expr { max([$box yMin], [$other_box yMin]) }]; set y1 [expr { min([$box yMax], [$other_box yMax]) }]
      } else {
        set y0 [$box yMax]; set y1 [$other_box yMin]
        set x0 [expr { max([$box xMin], [$other_box xMin]) }]; set x1 [expr { min([$box xMax], [$other_box xMax]) }]
      }
      set inside 0
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] isBlock] } {
          continue
        }
        set cell [$inst getBBox]
        if { [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0 } {
          incr inside
        }
      }
      incr channels
      set step [expr { $direction eq "east" ? 0.054 : 0.27 }]
      set ok [expr { $gap >= $channel_plan - $step - $tolerance && $gap <= 8.0 + $tolerance && $inside == 0 }]
      row "channel [$lane getName] $direction [$other getName]" [format "%.3f um, %d cells" $gap $inside] \
        [format "%.1f um, 0 cells" $channel_plan] [expr { $ok ? "PASS" : "FAIL" }]
    }
  }
  if { $channels == 0 } {
    row "channels" "none found" "-" FAIL
  }
}

set channel [open $result w]
puts $channel [join $rows "\n"]
close $channel
puts [join $rows "\n"]
