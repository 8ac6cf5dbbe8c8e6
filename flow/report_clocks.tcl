# Clock insertion and skew of the lane, for one mode and corner
# Registers are split into the core domain and the output domain behind the lane clock mux. Each line gives
# the arrival of the rising edge at the registers' clock pins: the derated range, earliest early to latest
# late, and the nominal range, the middles of early and late.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

set ::clock_tree_built 1
set bsp_mode $::env(SIGNOFF_MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  source [file join [file dirname [info script]] bsp_lane parasitics.tcl]
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] clock_network.tcl]
lassign [clock_network lane_clk] output_domain lane_cells
lassign [clock_network core_clk] core_registers core_cells
set clock_cells [dict merge $core_cells $lane_cells]
set other_vt [dict filter $clock_cells script { name master } { expr { ![string match *_L $master] } }]
puts [format "clocks %s %s: %d clock cells, %d not LVT %s" $::env(SIGNOFF_MODE) $::env(CORNER) \
  [dict size $clock_cells] [dict size $other_vt] [dict values $other_vt]]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $name] {
    set text [with_output_to_variable report [list report_arrival -digits 3 $pin]]
    if { ![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $report -> early late] || ![string is double $early] } {
      continue
    }
    set domain [expr { [dict exists $output_domain [string map {\\ ""} [get_name [get_cells -of_objects $pin]]]] ? "output" : "core" }]
    dict lappend groups $domain [list $early $late]
  }
  dict for { domain pairs } $groups {
    set earliest [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
    set middles [lmap pair $pairs { expr { ([lindex $pair 0] + [lindex $pair 1]) / 2.0 } }]
    set first [tcl::mathfunc::min {*}$middles]
    set last [tcl::mathfunc::max {*}$middles]
    set mean [expr { [tcl::mathop::+ {*}$middles] / [llength $middles] }]
    puts [format "clocks %s %s %s %s: %d registers, insertion %.1f to %.1f ps, nominal %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $::env(SIGNOFF_MODE) $::env(CORNER) $name $domain [llength $pairs] $earliest $latest $first $last $mean \
      [expr { $last - $first }]]
  }
}
