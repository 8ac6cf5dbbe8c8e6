# Lane floorplan: the output clock mux beside the lane_clk pin

source [file join [file dirname [info script]] .. scan_swap.tcl]

# Lane clock mux
# In wide mode lane_clk runs through the mux into the output domain, whose flops stand at the east edge.
# Left alone, the placer draws the mux to the middle of the lane, toward ctl_narrow and the core_clk pin,
# and lane_clk then crosses 60 um to the mux and back, which took the output paths 22 ps over their budget.
# A region at the south end of the east edge keeps the mux beside the lane_clk pin. In narrow mode the
# core branch reaches it through the core tree.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block lane_clock_mux]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { [$core xMax] - round(10.0 * $units) }] [$core yMin] \
  [$core xMax] [expr { [$core yMin] + round(12.0 * $units) }]
set members 0
foreach inst [$block getInsts] {
  if { [string match u_lane_clock_mux.* [$inst getName]] } {
    $region addInst $inst
    incr members
  }
}
puts "Lane clock mux region: $members cells"
