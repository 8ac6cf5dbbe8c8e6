# Lane port buffers, once the pins are placed
# Every port that meets a lane pin gets a buffer of the top in the port rows beside it, fixed before
# placement, so that the modulator sees the top's drive and load at each port whatever the lane's abstract
# says. Both nets of a buffer stay dont_touch, since a repair buffer could only stand in the strip and would
# drag the lane-side net across the die.
#
# A west lane's outputs reach their buffers through about 140 um of the channel, and arrive with a slew of
# about 75 ps at SS. An LVT BUFx4 took 52 ps of the wide-mode output budget behind that slew at the
# placement's estimate, an SLVT BUFx6f 26 ps, so the outputs get the SLVT cell. Each lane_clk port gets a
# BUFx12f as well, which gives the lane's output clock a sharper edge and took 7 ps off the same paths.

global port_slots
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set masters [dict create \
  OUTPUT [$db findMaster BUFx6f_ASAP7_75t_SL] \
  INPUT [$db findMaster BUFx4_ASAP7_75t_L] \
  CLOCK [$db findMaster BUFx12f_ASAP7_75t_L]]
# Free sites in the port rows, one list of x positions per row
global site_width
set port_slots [dict create]
foreach row [$block getRows] {
  if { ![string match PORT_ROW_* [$row getName]] } {
    continue
  }
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if { [$cell yMin] == [$box yMin] && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] } {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  set free {}
  for { set x [$box xMin] } { $x + $site_width <= [$box xMax] } { incr x $site_width } {
    set clear 1
    foreach span $taken {
      if { $x < [lindex $span 1] && $x + $site_width > [lindex $span 0] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      lappend free $x
    }
  }
  dict set port_slots [$box yMin],[$box xMin] [list $row [$box yMin] $free]
}

# Nearest run of free sites under a cell of this width, which is then taken
proc take_slot { x y width } {
  global port_slots site_width
  set sites [expr { ($width + $site_width - 1) / $site_width }]
  set best ""
  dict for { key entry } $port_slots {
    lassign $entry row row_y free
    set index 0
    foreach slot $free {
      set last [lindex $free [expr { $index + $sites - 1 }]]
      incr index
      if { $last eq "" || $last != $slot + ($sites - 1) * $site_width } {
        continue
      }
      set cost [expr { abs($slot + $width / 2 - $x) + abs($row_y - $y) }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $key $slot]
      }
    }
  }
  if { $best eq "" } {
    return ""
  }
  lassign $best cost key slot
  lassign [dict get $port_slots $key] row row_y free
  set left {}
  foreach other $free {
    if { $other < $slot || $other >= $slot + $sites * $site_width } {
      lappend left $other
    }
  }
  dict set port_slots $key [list $row $row_y $left]
  return [list $slot $row_y [$row getOrient]]
}

set inserted 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock] } {
    continue
  }
  set name [$bterm getName]
  set kind [expr { [string match lane_clk* $name] ? "CLOCK" : [$bterm getIoType] }]
  set master [dict get $masters $kind]
  set lane_pin [lindex $iterms 0]
  set base [string map {[ _ ] ""} $name]

  # The port keeps its net, and the lane pin moves to a new one
  $net setDoNotTouch 0
  set lane_net [odb::dbNet_create $block ${base}_lane]
  $lane_net setSigType [$net getSigType]
  $lane_pin disconnect
  $lane_pin connect $lane_net
  set buffer [odb::dbInst_create $block $master port_buffer_$base]
  if { $kind ne "OUTPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $lane_net
  } else {
    [$buffer findITerm A] connect $lane_net
    [$buffer findITerm Y] connect $net
  }

  set pin [$bterm getBBox]
  set spot [take_slot [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [expr { ([$pin yMin] + [$pin yMax]) / 2 }] \
    [$master getWidth]]
  if { $spot eq "" } {
    error "no room in the port rows for the buffer of $name"
  }
  lassign $spot x y orientation
  $buffer setOrient $orientation
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  foreach region [$block getRegions] {
    foreach fence [$region getBoundaries] {
      if { [string match port_rows_* [$region getName]] && $x >= [$fence xMin] && $x < [$fence xMax] &&
           $y >= [$fence yMin] && $y < [$fence yMax] } {
        $region addInst $buffer
        foreach group [$region getGroups] {
          $group addInst $buffer
        }
      }
    }
  }
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  $lane_net setDoNotTouch 1
  incr inserted
}
global_connect
puts "Lane port buffers: $inserted"
