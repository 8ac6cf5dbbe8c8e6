# Top tree delay, chosen on the routed layout
#
# Two buffers at the root of the top's tree (lane_clock.tcl) set the top's flops and SRAMs between the lanes'
# flops and the insertion limit: the core skew is the latest lane flop less the earliest top sink, and the
# top's latest sink is held to 350 ps. Their sizes were fixed once, but the top's tree lands up to 15 ps
# earlier or later from one placement to the next: with the same two buffers the top's sinks came to 323.0
# to 341.4 ps in run 021 and to 308.5 to 328.7 ps in run 022, where the core skew reached 101.8 ps against
# the 100 ps limit. Before routing the arrivals are 5 to 20 ps off their final values, so the sizes are
# chosen here, once the routing stands, on this layout's own extraction.
#
# Each pair of sizes is tried in place, on the same extraction, and judged in wide and narrow mode at SS
# and FF, with the worst setup and hold slack over every scene:
#   limits  core skew <= 100 ps and top sinks <= 350 ps at SS, each with 2 ps to spare, setup >= 1 ps,
#           and hold no worse than -15 ps, which the rounds of the hold pad ECO (hold_pad_eco.tcl) make up
#   aims    10 ps inside the clock limits: core skew <= 90 ps, top sinks <= 340 ps at SS
# The pair with the smallest excess over the limits wins; among pairs that meet them, the smallest excess
# over the aims, then the largest hold slack. The pair in place wins ties. The two buffers keep their
# places (the new sizes are legalized beside them if they are wider) and their three nets are routed again.
#
# The flow sources this file inside a procedure, after its detailed route and the core mux's ECO.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The flow sources this file inside a procedure, so what the procedures below share is global.
set ::root_delay_margin 2.0
set first_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}
set last_sizes {BUFx4 BUFx4f BUFx5 BUFx6f}

proc root_delay_inst { prefix } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ${prefix}* [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "root delay ECO: [llength $found] cells named ${prefix}*, not one"
  }
  return [lindex $found 0]
}
set first [root_delay_inst top_clock_delay0]
set last [root_delay_inst top_clock_delay1]
set ::root_delay_buffers [list $first $last]
proc size_of { inst } {
  regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {} size
  return $size
}
set start [list [size_of $first] [size_of $last]]

# Extraction of the routed layout, as the final report makes it, read after the modes so that every scene
# has it
source [file join $::env(FLOW_DIR) .. slack.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]
source [file join $::env(FLOW_DIR) clock_report.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_2_root_delay.spef]
write_spef $spef
read_spef $spef

# Worst setup and hold slack over every scene, in the libraries' unit, ps
proc worst_slacks {} {
  set worst [dict create max 1e9 min 1e9]
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set text [with_output_to_variable report \
        [list report_checks -path_delay $side -scenes [$scene name] -group_path_count 1 -format end]]
      foreach line [split $report "\n"] {
        if { [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack] && $slack < [dict get $worst $side] } {
          dict set worst $side $slack
        }
      }
    }
  }
  foreach side {max min} {
    if { [dict get $worst $side] == 1e9 } {
      error "root delay ECO: no $side path was reported"
    }
  }
  return $worst
}

proc set_sizes { pair } {
  foreach inst $::root_delay_buffers size $pair {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    if { $master eq "NULL" } {
      error "root delay ECO: no cell $size"
    }
    if { [[$inst getMaster] getName] ne [$master getName] } {
      $inst setDoNotTouch 0
      replace_cell [$inst getName] [$master getName]
      $inst setDoNotTouch 1
    }
  }
}

# Excess over the limits and over the targets, in ps, of the sizes in place
proc judge { pair } {
  report_core_clock "root delay $pair" {wide narrow}
  set slacks [worst_slacks]
  set setup [dict get $slacks max]
  set hold [dict get $slacks min]
  set over_limit [expr { max(1.0 - $setup, -15.0 - $hold) }]
  set over_target -1e9
  set text {}
  foreach mode {wide narrow} {
    foreach corner {slow fast} {
      if { ![dict exists $::clock_figures $mode $corner skew] } {
        error "root delay ECO: no clock figures in $mode at $corner"
      }
      set skew [dict get $::clock_figures $mode $corner skew]
      set over_limit [expr { max($over_limit, $skew - 100.0 + $::root_delay_margin) }]
      set over_target [expr { max($over_target, $skew - 90.0) }]
      lappend text [format "%s %s skew %.1f" $mode $corner $skew]
      if { $corner eq "slow" } {
        set high [dict get $::clock_figures $mode $corner top_high]
        set over_limit [expr { max($over_limit, $high - 350.0 + $::root_delay_margin) }]
        set over_target [expr { max($over_target, $high - 340.0) }]
        lappend text [format "%s top %.1f to %.1f" $mode [dict get $::clock_figures $mode $corner top_low] $high]
      }
    }
  }
  puts [format "root delay ECO: %s %s: %s, setup %.1f ps, hold %.1f ps; over the limits %.1f ps, over the aims %.1f ps" \
    {*}$pair [join $text ", "] $setup $hold $over_limit $over_target]
  return [list [expr { max(0.0, $over_limit) }] [expr { max(0.0, $over_target) }] [expr { -$hold }]]
}

proc better { a b } {
  foreach x $a y $b {
    if { $x < $y - 0.05 } {
      return 1
    }
    if { $x > $y + 0.05 } {
      return 0
    }
  }
  return 0
}

set best $start
set best_score [judge $start]
foreach size0 $first_sizes {
  foreach size1 $last_sizes {
    set pair [list $size0 $size1]
    if { $pair eq $start } {
      continue
    }
    set_sizes $pair
    set score [judge $pair]
    if { [better $score $best_score] } {
      set best $pair
      set best_score $score
    }
  }
}
set_sizes $start
puts "root delay ECO: chosen $best (was $start), over the limits [format %.1f [lindex $best_score 0]] ps, over the aims [format %.1f [lindex $best_score 1]] ps"
if { $best eq $start } {
  puts "root delay ECO: sizes kept, nothing routed again"
  return
}

# The chosen sizes, with the two buffers legalized alone and every other cell held where it stands
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M4-M7
global_route -start_incremental
set_sizes $best
set places {}
foreach inst [list $first $last] {
  lappend places [$inst getLocation]
}
set statuses {}
foreach inst [$block getInsts] {
  if { $inst eq $first || $inst eq $last } {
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
set nets {}
foreach inst [list $first $last] place $places {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  lassign $place x0 y0
  set distance [expr { (abs($x - $x0) + abs($y - $y0)) / double($units) }]
  puts [format "root delay ECO: %s %s at (%.3f, %.3f), %.2f um from its place" [$inst getName] \
    [[$inst getMaster] getName] [expr { $x / double($units) }] [expr { $y / double($units) }] $distance]
  if { $distance > 10.0 } {
    error "root delay ECO: [$inst getName] was legalized [format %.2f $distance] um away"
  }
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if { [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
}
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
    error "root delay ECO: [$net getName] has no wire after the incremental route"
  }
}
puts "root delay ECO: top_clock_delay0 and top_clock_delay1 are now [join $best " and "], [llength $nets] nets routed again"
