# Trial on the routed top: root delay sized for the clock targets, hold at the ports into the lanes padded
#
# Reads the routed database before fill (ODB) and its SDC (SDC), sets the second root delay buffer to BUFx5,
# finds every endpoint whose hold slack is under 2 ps at any scene on the layout's own extraction, puts a
# BUFx2 in front of each beside its driver, legalizes the new cells alone, routes the touched nets again
# and reports the core clock and the slack of every scene on a new extraction. It writes nothing back into
# the flow; run record 024 gives its figures. The flow's settings come from the environment, as for the
# clock report (make hold-eco-trial).

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set ::all_args [list -output_drc [file join $::env(RESULTS_DIR) drc.rpt] -verbose 0]
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir slack.tcl]
source [file join $flow_dir bsp_top modes.tcl]
source [file join $flow_dir bsp_top clock_report.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  read_spef $spef
}

# Endpoints with hold slack under MARGIN ps at any scene, with their worst slack
proc hold_endpoints { margin } {
  set pins [dict create]
  foreach scene [sta::scenes] {
    with_output_to_variable report [list report_checks -path_delay min -scenes [$scene name] \
      -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin -format end]
    foreach line [split $report "\n"] {
      if { [regexp {^(\S+) .* (-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]
           && (![dict exists $pins $pin] || $slack < [dict get $pins $pin]) } {
        dict set pins $pin $slack
      }
    }
  }
  return $pins
}

extract before
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M4-M7
global_route -start_incremental

set delay1 ""
foreach inst [$block getInsts] {
  if { [string match top_clock_delay1* [$inst getName]] } {
    set delay1 $inst
  }
}
if { $delay1 eq "" } {
  error "hold ECO trial: no top_clock_delay1 buffer"
}
$delay1 setDoNotTouch 0
replace_cell [$delay1 getName] BUFx5_ASAP7_75t_L
$delay1 setDoNotTouch 1
set touched [list [[$delay1 findITerm A] getNet] [[$delay1 findITerm Y] getNet]]
set moved [list $delay1]
report_core_clock "trial sizes" {wide narrow}

set endpoints [hold_endpoints 2.0]
puts "hold ECO trial: [dict size $endpoints] endpoints under 2 ps"
set count 0
dict for {pin slack} $endpoints {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  lassign [$driver_inst getLocation] x y
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
    -buffer_name hold_eco_$count -net_name hold_eco_net_$count]
  set inst [$block findInst [get_full_name $buffer]]
  lappend moved $inst
  lappend touched [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  puts [format "hold ECO trial: %s at %.2f ps gets %s" $pin $slack [$inst getName]]
  incr count
}

set statuses {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $moved $inst] >= 0 } {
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
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route {*}$::all_args

extract after
report_core_clock "after trial" {wide narrow}
report_scene_slack "after trial"
puts "hold ECO trial: $count buffers, [dict size [hold_endpoints 0.0]] endpoints under 0 ps after"
