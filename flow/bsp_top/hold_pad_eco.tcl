# Hold pads on the routed top, behind the root delay ECO
#
# The root delay is sized for the clock limits and aims, not for hold. Moving the top's sinks earlier costs
# hold where the top's port registers launch into a lane pin, whose view holds the lane's insertion: on run
# 023's layout the pair that met the aims left 20 such ports 2.4 ps short at FF (run record 024). Every
# endpoint under 8 ps of hold at any scene, on this layout's own extraction, gets a BUFx2 in front of it,
# placed beside its driver, as long as its setup slack leaves room for the pad, in up to six rounds. The
# new cells are legalized alone and only the touched nets are routed again. Sign-off's derates take about
# 4 ps more than this extraction shows: a scan input that kept 3.0 ps here missed by 0.7 ps at FF in shift
# mode (run 026), so the margin is 8 ps.
#
# The flow sources this file inside a procedure, after the root delay ECO.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set hold_margin 8.0
set setup_room 30.0
set pad_master BUFx2_ASAP7_75t_L
set rounds 6

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_2_hold_pad.spef]
write_spef $spef
read_spef $spef

# Worst slack of each endpoint under a bound, over every scene
proc endpoint_slacks { side bound } {
  set pins [dict create]
  foreach scene [sta::scenes] {
    with_output_to_variable report [list report_checks -path_delay $side -scenes [$scene name] \
      -group_path_count 5000 -endpoint_path_count 1 -slack_max $bound -format end]
    foreach line [split $report "\n"] {
      if { [regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]
           && (![dict exists $pins $pin] || $slack < [dict get $pins $pin]) } {
        dict set pins $pin $slack
      }
    }
  }
  return $pins
}

proc setup_slack { pin } {
  set worst 1e9
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay max -scenes [$scene name]] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  return $worst
}

# Rounds of pads
# One BUFx2 makes up about 4 ps at FF, so an endpoint further short gets another in the next round.
set count 0
for { set round 1 } { $round <= $rounds } { incr round } {
  set endpoints [endpoint_slacks min $hold_margin]
  puts "hold pad ECO: round $round, [dict size $endpoints] endpoints under $hold_margin ps of hold"
  if { [dict size $endpoints] == 0 } {
    break
  }

  source $::env(FASTROUTE_TCL)
  set_routing_layers -clock M4-M7
  global_route -start_incremental

  set pads {}
  set touched {}
  set added 0
  dict for { pin slack } $endpoints {
    if { [get_pins -quiet $pin] eq "" } {
      puts "hold pad ECO: $pin at $slack ps is a port, left alone"
      continue
    }
    set setup [setup_slack $pin]
    if { $setup < $setup_room } {
      puts [format "hold pad ECO: %s at %.2f ps has %.1f ps of setup, left alone" $pin $slack $setup]
      continue
    }
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if { $driver eq "" } {
      puts [format "hold pad ECO: %s at %.2f ps is driven from a port, left alone" $pin $slack]
      continue
    }
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    lassign [$driver_inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $pad_master -load_pins [list $pin] \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -buffer_name hold_pad_${round}_$added -net_name hold_pad_net_${round}_$added]
    set inst [$block findInst [get_full_name $buffer]]
    lappend pads $inst
    lappend touched [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
    puts [format "hold pad ECO: %s at %.2f ps, setup %.1f ps, gets %s" $pin $slack $setup [$inst getName]]
    incr added
  }

  if { $added > 0 } {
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
  if { $added == 0 } {
    break
  }
  detailed_route {*}$::all_args
  foreach net [lsort -unique $touched] {
    if { [$net getWire] eq "NULL" } {
      error "hold pad ECO: [$net getName] has no wire after the incremental route"
    }
  }
  incr count $added

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Slack after the pads
report_scene_slack "hold pad ECO"
puts "hold pad ECO: $count pads, [dict size [endpoint_slacks min 0.0]] endpoints under 0 ps of hold after"
