# Slew pads on the routed top, behind the hold pads
#
# The repair on the global route keeps 20% of each slew limit in hand, but detailed routing can still
# lengthen a net from the strip into a lane pin well past that: in run 029 lane 4's ctl_bypass came to
# 306.3 ps at SS on the flow's extraction and 355.7 ps in sign-off, against the view's 309.1 ps. Every lane input
# whose slew on this layout's own extraction exceeds its limit less SLEW_MARGIN gets a BUFx12f of its own,
# placed at the strip's east edge level with the pin, as long as its setup slack leaves room for the buffer.
# The new cells are legalized alone and only the touched nets are routed again.
#
# The flow sources this file inside a procedure, after the hold pad ECO.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set aim_share [expr { 1.0 - $::env(SLEW_MARGIN) / 100.0 }]
set setup_room 30.0
set pad_master BUFx12f_ASAP7_75t_L

# Slew limits of the lane's pins, from its slow view
set limits [dict create]
set view [open [file join [file dirname $::env(LANE_CLOCKS)] bsp_lane_slow.lib]]
set pin_name ""
foreach line [split [read $view] "\n"] {
  if { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
    set pin_name $name
  } elseif { $pin_name ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> limit] } {
    dict set limits $pin_name $limit
  }
}
close $view
if { [dict size $limits] == 0 } {
  error "slew pad ECO: no max_transition read from the lane's slow view"
}

# The strip ends 2 um west of the western lanes, outside their halo
set strip_east 1e9
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "bsp_lane" } {
    set strip_east [expr { min($strip_east, double([[$inst getBBox] xMin]) / $units - 2.5) }]
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_2_slew_pad.spef]
write_spef $spef
read_spef $spef

proc lane_pins_over { limits aim_share } {
  set over [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == bsp_lane"] -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    regsub {\[[0-9]+\]$} $name {} bus
    if { [dict exists $limits $name] } {
      set limit [dict get $limits $name]
    } elseif { [dict exists $limits $bus] } {
      set limit [dict get $limits $bus]
    } else {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $aim_share * $limit } {
      dict set over [get_full_name $pin] [list $slew $limit]
    }
  }
  return $over
}

set over [lane_pins_over $limits $aim_share]
puts "slew pad ECO: [dict size $over] lane inputs over [expr { round(100 * $aim_share) }]% of their slew limit"
set pads {}
set touched {}
if { [dict size $over] > 0 } {
  source $::env(FASTROUTE_TCL)
  set_routing_layers -clock M4-M7
  global_route -start_incremental

  dict for { pin figures } $over {
    lassign $figures slew limit
    set setup $setup_room
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay max] {
      set setup [expr { min($setup, [get_property $path slack]) }]
    }
    if { $setup < $setup_room } {
      puts [format "slew pad ECO: %s at %.1f ps (limit %.1f ps) has %.1f ps of setup, left alone" $pin $slew $limit $setup]
      continue
    }
    set box [[$block findITerm $pin] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
    set location [list [expr { min($x, $strip_east) }] $y]
    set count [llength $pads]
    set buffer [insert_buffer -buffer_cell $pad_master -load_pins [list $pin] -location $location \
      -buffer_name slew_pad_$count -net_name slew_pad_net_$count]
    set inst [$block findInst [get_full_name $buffer]]
    lappend pads $inst
    lappend touched [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
    puts [format "slew pad ECO: %s at %.1f ps (limit %.1f ps) gets %s at (%.1f, %.1f)" $pin $slew $limit \
      [$inst getName] {*}$location]
  }

  if { [llength $pads] > 0 } {
    set statuses {}
    foreach inst [$block getInsts] {
      if { [lsearch -exact $pads $inst] >= 0 } {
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
    foreach inst $pads {
      $inst setDoNotTouch 1
    }
    foreach net [lsort -unique $touched] {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  if { [llength $pads] > 0 } {
    detailed_route {*}$::all_args
    foreach net [lsort -unique $touched] {
      if { [$net getWire] eq "NULL" } {
        error "slew pad ECO: [$net getName] has no wire after the incremental route"
      }
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  }
}

# Slew and slack after the pads
report_scene_slack "slew pad ECO"
dict for { pin figures } [lane_pins_over $limits $aim_share] {
  puts [format "slew pad ECO: %s still at %.1f ps, limit %.1f ps" $pin [get_property [get_pins $pin] slew_max] \
    [lindex $figures 1]]
}
puts "slew pad ECO: [llength $pads] pads"
