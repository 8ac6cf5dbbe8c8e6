# Core clock insertion at SS by group of sinks: top registers, SRAM clock pins and lane clock pins
# The core mux's own flops run on the pin clocks ahead of the mux and are left out. A lane's flops follow
# its pin by the insertion that the lane's own clock report gives at SS (LANE_CLOCKS, when it is there).
# The line "core" then spans the top's registers, the SRAMs and every lane flop.

proc pin_arrivals { scene clock pins } {
  set times {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
    if { [regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double $early] } {
      lappend times [list $early $late]
    }
  }
  return $times
}

proc arrival_range { times } {
  if { [llength $times] == 0 } {
    return "none"
  }
  set earliest [tcl::mathfunc::min {*}[lmap pair $times { lindex $pair 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap pair $times { lindex $pair 1 }]]
  set middles [lmap pair $times { expr { ([lindex $pair 0] + [lindex $pair 1]) / 2.0 } }]
  set mean [expr { [tcl::mathop::+ {*}$middles] / [llength $middles] }]
  return [format "%d pins, %.1f to %.1f ps, mean %.1f ps" [llength $times] $earliest $latest $mean]
}

proc lane_insertion { mode } {
  if { ![info exists ::env(LANE_CLOCKS)] || ![file exists $::env(LANE_CLOCKS)] } {
    return {}
  }
  set file [open $::env(LANE_CLOCKS)]
  foreach line [split [read $file] "\n"] {
    if { [regexp "^clocks $mode slow core_clk \\S+: .* insertion (\\S+) to (\\S+) ps, mean (\\S+) ps, spread (\\S+) ps" \
           $line -> low high mean spread] } {
      lappend lows $low
      lappend highs $high
      lappend middles [expr { $mean - $spread / 2.0 }] [expr { $mean + $spread / 2.0 }]
    }
  }
  close $file
  if { ![info exists lows] } {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
    [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
}

proc report_core_clock { stage } {
  foreach {mode scene clock} {wide slow clk_a narrow narrow_slow clk_b} {
    set_mode $mode
    set registers {}
    set srams {}
    set lanes {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { [get_property $cell ref_name] eq "bsp_lane" } {
        lappend lanes $pin
      } elseif { ![get_property $cell is_macro] && ![string match u_core_clock_mux.* [get_full_name $cell]] } {
        lappend registers $pin
      }
    }
    foreach cell [get_cells -filter "ref_name =~ fake*"] {
      foreach pin [get_pins -of_objects $cell] {
        if { [regexp {/(clk|rclk)$} [get_full_name $pin]] } {
          lappend srams $pin
        }
      }
    }

    set times [dict create]
    foreach {group pins} [list registers $registers srams $srams lanes $lanes] {
      dict set times $group [pin_arrivals $scene $clock $pins]
      puts "clocks $stage $mode $clock $group: [arrival_range [dict get $times $group]]"
    }

    # Skew is given twice: from the earliest early to the latest late arrival, and between the middles
    # of early and late, which leaves out the 5% derates.
    set inside [lane_insertion $mode]
    if { [llength $inside] == 4 } {
      lassign $inside low_inside high_inside first_middle last_middle
      set flops {}
      set middles {}
      foreach pair [dict get $times lanes] {
        lassign $pair early late
        lappend flops [list [expr { $early + $low_inside }] [expr { $late + $high_inside }]]
        set middle [expr { ($early + $late) / 2.0 }]
        lappend middles [expr { $middle + $first_middle }] [expr { $middle + $last_middle }]
      }
      set all [concat [dict get $times registers] [dict get $times srams] $flops]
      foreach pair [concat [dict get $times registers] [dict get $times srams]] {
        lappend middles [expr { ([lindex $pair 0] + [lindex $pair 1]) / 2.0 }]
      }
      set low [tcl::mathfunc::min {*}[lmap pair $all { lindex $pair 0 }]]
      set high [tcl::mathfunc::max {*}[lmap pair $all { lindex $pair 1 }]]
      set spread [expr { [tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles] }]
      puts [format "clocks %s %s %s lane flops: %s" $stage $mode $clock [arrival_range $flops]]
      puts [format "clocks %s %s %s core: %.1f to %.1f ps, skew %.1f ps, skew of the middles %.1f ps" \
        $stage $mode $clock $low $high [expr { $high - $low }] $spread]
    }
  }
  set_mode wide
}
