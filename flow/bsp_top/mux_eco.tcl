# Core clock mux output stage, rebuilt after detailed routing
#
# The kit's OR3 cells fall much slower than they rise at SS: the OR3x4 that drives the core clock's root net
# rises in 35.0 ps and falls in 67.8 ps there, which takes 32.8 ps off every low phase of the core clock,
# and a lane that passes the core clock through its own mux then falls short of the pulse floor (run 020).
# A NOR3x2 and an INVx5 rise and fall within 1 ps of each other at SS and FF at this load, for 7.7 ps more
# rise delay (Liberty tables). The RTL's OR3x2 stays an OR3x4 through the tree and routing, because a changed
# netlist gives the tree builder and the matched lane-clock wires another draw; here, once the routing
# stands, the OR becomes the pair: the NOR3x2 takes the OR's inputs, and the INVx5 takes the OR's name and
# place and drives the root net. Only the two new cells move; the wires of the five nets at their pins are
# routed again, incrementally.
#
# The flow sources this file inside a procedure, after its detailed route and before fill.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set or_inst [$block findInst u_core_clock_mux.u_or]
if { $or_inst eq "NULL" } {
  error "mux ECO: u_core_clock_mux.u_or is missing"
}
set or_master [[$or_inst getMaster] getName]
if { $or_master ne "OR3x4_ASAP7_75t_L" } {
  error "mux ECO: u_core_clock_mux.u_or is $or_master, not the OR3x4 that the tree was built on"
}
set nor_master [$db findMaster NOR3x2_ASAP7_75t_L]
set inv_master [$db findMaster INVx5_ASAP7_75t_L]

set inputs {}
foreach pin {A B C} {
  lappend inputs [[$or_inst findITerm $pin] getNet]
}
set root [[$or_inst findITerm Y] getNet]
lassign [$or_inst getLocation] or_x or_y
set orient [$or_inst getOrient]
set region [$or_inst getRegion]

# The global router's layers, as the global route step set them (the kit's settings, then route.tcl's)
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M4-M7
global_route -start_incremental

# The OR goes; the inverter takes its name and place, the NOR3 starts beside it and is legalized.
$or_inst setDoNotTouch 0
odb::dbInst_destroy $or_inst
set middle [odb::dbNet_create $block u_core_clock_mux.gated_none]
$middle setSigType CLOCK
set inv_inst [odb::dbInst_create $block $inv_master u_core_clock_mux.u_or]
set nor_inst [odb::dbInst_create $block $nor_master u_core_clock_mux.u_nor]
foreach pin {A B C} net $inputs {
  [$nor_inst findITerm $pin] connect $net
}
[$nor_inst findITerm Y] connect $middle
[$inv_inst findITerm A] connect $middle
[$inv_inst findITerm Y] connect $root
if { $region ne "NULL" } {
  $region addInst $inv_inst
  $region addInst $nor_inst
}
$inv_inst setOrient $orient
$inv_inst setLocation $or_x $or_y
$nor_inst setOrient $orient
$nor_inst setLocation $or_x $or_y

# Legalize the two new cells alone: every other cell is held where it stands, and given back its status.
set statuses {}
foreach inst [$block getInsts] {
  if { $inst eq $inv_inst || $inst eq $nor_inst } {
    $inst setPlacementStatus PLACED
  } elseif { [$inst isPlaced] } {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach { inst status } $statuses {
  $inst setPlacementStatus $status
}
foreach inst [list $inv_inst $nor_inst] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

set moved 0
foreach inst [list $inv_inst $nor_inst] {
  lassign [$inst getLocation] x y
  set distance [expr { (abs($x - $or_x) + abs($y - $or_y)) / double($units) }]
  puts [format "mux ECO: %s %s at (%.3f, %.3f), %.2f um from the OR" [$inst getName] \
    [[$inst getMaster] getName] [expr { $x / double($units) }] [expr { $y / double($units) }] $distance]
  if { $distance > 10.0 } {
    error "mux ECO: [$inst getName] was legalized [format %.2f $distance] um away from the OR"
  }
}

# Wires at the moved pins
set nets [concat $inputs [list $middle $root]]
foreach net $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route {*}$::all_args

foreach net $nets {
  if { [$net getWire] eq "NULL" } {
    error "mux ECO: [$net getName] has no wire after the incremental route"
  }
}
puts "mux ECO: u_core_clock_mux.u_or is now [[$inv_inst getMaster] getName] behind [[$nor_inst getMaster] getName], [llength $nets] nets routed again"
