# Top floorplan: rows only in the west strip, so the channels between lanes stay plain

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strip_end [expr { round($::env(STRIP_WIDTH) * $units) }]

foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set sites [expr { ($strip_end - $x) / $site_width }]
  if { $sites >= [$row getSiteCount] } {
    continue
  }
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites $site_width
}

# Nets between a port and a lane pin are held from the flow's port buffering and repair, whose buffers could
# only stand in the strip and would drag such a net from the east edge across the die and back. Each gets
# its own buffer in the port rows once the pins are placed (port_buffers.tcl).
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] isBlock] } {
    $net setDoNotTouch 1
    incr held
  }
}
puts "Lane port nets held from buffering: $held"

source $::env(FLOW_DIR)../scan_swap.tcl
