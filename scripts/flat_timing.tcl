# Flat timing of the top with every lane linked in, one mode and corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set result $::env(RESULT)
file mkdir [file dirname $result]
set problems {}

# Libraries and netlists
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bsp_top

set lanes {}
foreach inst [get_cells *] {
  if { [get_property $inst ref_name] eq "bsp_lane" } {
    lappend lanes [get_full_name $inst]
  }
}
set lanes [lsort $lanes]
if { [llength $lanes] != 8 } {
  lappend problems "[llength $lanes] lane instances linked, not 8"
}

# Parasitics
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

# Constraints
# A tightened clock for the bad-input run: every create_clock in the SDC gets its period scaled.
if { [info exists ::env(PERIOD_SCALE)] && $::env(PERIOD_SCALE) ne "" } {
  rename create_clock sdc_create_clock
  proc create_clock { args } {
    set index [expr {[lsearch -exact $args -period] + 1}]
    lset args $index [expr {[lindex $args $index] * $::env(PERIOD_SCALE)}]
    uplevel 1 [list sdc_create_clock {*}$args]
  }
}
set ::clock_tree_built [expr {$::env(TOP_TREE) ne "ideal"}]
apply {{bsp_mode file} { source $file }} $mode $::env(SDC)

# The top's constraints see each lane through its views. Flat, the lane's own clock mux needs the case
# analysis that the lane's constraints give it, or both branches stay live in every mode.
set lane_gate [dict create \
  wide   u_lane_clock_mux.u_branch_core.u_and/Y \
  narrow u_lane_clock_mux.u_branch_lane.u_and/Y \
  shift  u_lane_clock_mux.u_branch_lane.u_and/Y]
foreach lane $lanes {
  set_case_analysis 0 [get_pins $lane/[dict get $lane_gate $mode]]
}

# Before the top's tree is built, every clock stays ideal, the lanes' trees too, so that the top's
# unbuffered clock nets don't swamp the slack.
if { $::env(TOP_TREE) ne "ideal" } {
  set_propagated_clock [all_clocks]
}

# Annotation
# Outputs that drive nothing (an unused carry, say) have no parasitics, nor have tie cells in the top's
# estimate, so only drivers of a load count, and tie cells don't.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if { $name eq "" } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    continue
  }
  if { [string match TIE* [get_property [$pin instance] ref_name]] } {
    continue
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while { [$iterator has_next] } {
    set other [$iterator next]
    if { [$other is_leaf] && [$other is_load] } {
      incr loads
    }
  }
  $iterator finish
  if { $loads > 0 } {
    incr unannotated
    if { $unannotated <= 20 } {
      puts "unannotated driver $name ($loads loads)"
    }
  }
}
if { [regexp {Found (\d+) unannotated} $annotation -> listed] } {
  puts "annotation: $listed drivers without parasitics, $unannotated of them with a load"
} else {
  lappend problems "annotation not reported"
}
if { $unannotated > 0 } {
  lappend problems "$unannotated loaded drivers without parasitics"
}

# Slack
proc worst { side args } {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if { [llength $ends] == 0 } {
    return [list "" ""]
  }
  set end [lindex $ends 0]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  return [list [format "%.2f" [get_property $end slack]] "$from -> $to"]
}

set boundary [get_pins -of_objects [get_cells $lanes]]
foreach side {max min} {
  lassign [worst $side] all($side) where($side)
  lassign [worst $side -through $boundary] crossing($side) crossing_where($side)
  if { $all($side) eq "" } {
    lappend problems "no $side path timed"
  }
}

# Paths
puts "worst paths across a lane boundary, setup"
report_checks -path_delay max -through $boundary -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -through $boundary -fields {slew cap input_pins} -digits 1
puts "worst paths across a lane boundary, hold"
report_checks -path_delay min -through $boundary -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -through $boundary -fields {slew cap input_pins} -digits 1
puts "worst paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

# Result line
set verdict PASS
foreach value [list $all(max) $all(min) $crossing(max) $crossing(min)] {
  if { $value ne "" && $value < 0 } {
    set verdict FAIL
  }
}
if { [llength $problems] > 0 } {
  set verdict FAIL
}
set line [format "%-7s %-5s %9s %9s %9s %9s %6s %s" $mode $corner $all(max) $all(min) \
  $crossing(max) $crossing(min) $unannotated $verdict]
if { [llength $problems] > 0 } {
  append line "  ([join $problems {, }])"
}
set channel [open $result w]
puts $channel $line
puts $channel "        worst setup          $where(max)"
puts $channel "        worst hold           $where(min)"
puts $channel "        boundary setup       $crossing_where(max)"
puts $channel "        boundary hold        $crossing_where(min)"
close $channel
puts "flat $line"
