# Rows for the lane port buffers
# Each port that meets a lane pin gets a buffer of the top beside the port. Their rows stand outside the lanes'
# halo, along the east edge beside each row's two pin groups and along the south edge under the lanes' scan
# pins, so the channels between lanes stay plain. Each block of rows is a fence that only the port buffers
# may enter, since the placer would otherwise spread the strip's cells into them. The placer keeps other cells
# out of a fence only through its group.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr { round($::env(MACRO_ROWS_HALO_X) * $units) }]
set pin_band [expr { round(17.0 * $units) }]

set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "bsp_lane" } {
    lappend lanes [$inst getBBox]
  }
}

# Strip rows give the site, row height and orientation at each height
set site ""
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set orientation($row_y) [$row getOrient]
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_west [$core xMin]

proc site_up { x } {
  upvar core_west core_west site_width site_width
  return [expr { $core_west + (($x - $core_west + $site_width - 1) / $site_width) * $site_width }]
}

proc site_down { x } {
  upvar core_west core_west site_width site_width
  return [expr { $core_west + (($x - $core_west) / $site_width) * $site_width }]
}

set blocks {}

# East edge, one block per lane row
# A row's block spans the channel below it, where the west lane's pins lie, and the east lane's own pin group
# at the south end of its east edge.
set east_x [site_up [expr { [tcl::mathfunc::max {*}[lmap box $lanes { $box xMax }]] + $halo }]]
set souths [lsort -integer -unique [lmap box $lanes { $box yMin }]]
set norths [lsort -integer -unique [lmap box $lanes { $box yMax }]]
foreach south $souths {
  set below [$core yMin]
  foreach north $norths {
    if { $north < $south && $north > $below } {
      set below $north
    }
  }
  lappend blocks [list east $east_x $below [$core xMax] [expr { $south + $pin_band }]]
}

# South edge, under each lane of the bottom row
set bottom [lindex $souths 0]
foreach box $lanes {
  if { [$box yMin] == $bottom } {
    lappend blocks [list south [site_up [$box xMin]] [$core yMin] [site_down [$box xMax]] [expr { $bottom - $halo }]]
  }
}

set index 0
foreach entry [lsort -index 1 -integer $blocks] {
  lassign $entry side x0 y0 x1 y1
  set sites [expr { ($x1 - $x0) / $site_width }]
  set rows 0
  set low ""
  set high ""
  foreach row_y [lsort -integer [array names orientation]] {
    if { $row_y < $y0 || $row_y + $row_height > $y1 } {
      continue
    }
    odb::dbRow_create $block PORT_ROW_${index}_$rows $site $x0 $row_y $orientation($row_y) HORIZONTAL $sites $site_width
    if { $low eq "" } {
      set low $row_y
    }
    set high [expr { $row_y + $row_height }]
    incr rows
  }
  if { $rows == 0 } {
    continue
  }

  set region [odb::dbRegion_create $block port_rows_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $low [expr { $x0 + $sites * $site_width }] $high
  odb::dbGroup_create $region port_rows_$index
  puts [format "Port rows %d (%s): x %.3f to %.3f, y %.3f to %.3f, %d rows of %d sites" $index $side \
    [expr { double($x0) / $units }] [expr { double($x0 + $sites * $site_width) / $units }] \
    [expr { double($low) / $units }] [expr { double($high) / $units }] $rows $sites]
  incr index
}
