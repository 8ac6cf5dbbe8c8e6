# Core clock insertion and skew by group of sinks, in all three modes at SS and FF
# The core mux's own flops run on the pin clocks ahead of the mux and are left out. A lane's flops follow
# its pin by the insertion that the lane's own clock report gives (LANE_CLOCKS, when it is there).
# Arrivals are nominal, the middle of the early and late arrival, so that the 5% derates that the timing
# checks apply are left out; the derated range, earliest early to latest late, is given beside it.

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

proc nominal { pair } {
  return [expr { ([lindex $pair 0] + [lindex $pair 1]) / 2.0 }]
}

proc arrival_range { times } {
  if { [llength $times] == 0 } {
    return "none"
  }
  set middles [lmap pair $times { nominal $pair }]
  set mean [expr { [tcl::mathop::+ {*}$middles] / [llength $middles] }]
  return [format "%d pins, %.1f to %.1f ps, mean %.1f ps, derated %.1f to %.1f ps" [llength $times] \
    [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $mean \
    [tcl::mathfunc::min {*}[lmap pair $times { lindex $pair 0 }]] \
    [tcl::mathfunc::max {*}[lmap pair $times { lindex $pair 1 }]]]
}

# Insertion inside the lane: derated low and high, and nominal low and high
proc lane_insertion { mode corner } {
  if { ![info exists ::env(LANE_CLOCKS)] || ![file exists $::env(LANE_CLOCKS)] } {
    return {}
  }
  set file [open $::env(LANE_CLOCKS)]
  foreach line [split [read $file] "\n"] {
    if { [regexp "^clocks $mode $corner (?:core_clk|scan_clk) \\S+: .* insertion (\\S+) to (\\S+) ps, nominal (\\S+) to (\\S+) ps," \
           $line -> low high first last] } {
      lappend lows $low
      lappend highs $high
      lappend middles $first $last
    }
  }
  close $file
  if { ![info exists lows] } {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
    [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
}

proc report_core_clock { stage {modes {wide narrow shift}} } {
  set ::clock_figures {}
  foreach {mode corner scene clock} {wide slow slow clk_a wide fast fast clk_a
                                     narrow slow narrow_slow clk_b narrow fast narrow_fast clk_b
                                     shift slow shift_slow scan_clk shift fast shift_fast scan_clk} {
    if { $mode ni $modes } {
      continue
    }
    set_mode $mode
    set registers {}
    set srams {}
    set lanes {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { [get_property $cell ref_name] eq "bsp_lane" } {
        if { [get_property $pin lib_pin_name] eq "core_clk" } {
          lappend lanes $pin
        }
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
    set lanes [get_pins [lsort -dictionary [lmap pin $lanes { get_full_name $pin }]]]

    set times [dict create]
    set tag "$stage $mode $corner $clock"
    foreach {group pins} [list registers $registers srams $srams lanes $lanes] {
      dict set times $group [pin_arrivals $scene $clock $pins]
      puts "clocks $tag $group: [arrival_range [dict get $times $group]]"
    }
    set top [concat [dict get $times registers] [dict get $times srams]]
    set top_middles [lmap pair $top { nominal $pair }]
    if { [llength $top_middles] > 0 } {
      dict set ::clock_figures $mode $corner top_low [tcl::mathfunc::min {*}$top_middles]
      dict set ::clock_figures $mode $corner top_high [tcl::mathfunc::max {*}$top_middles]
    }

    # Core mux output, where the top's tree and the lanes' trunk part
    set mux [pin_arrivals $scene $clock [get_pins -quiet u_core_clock_mux.u_or/Y]]
    if { [llength $mux] == 1 } {
      set mux_middle [nominal [lindex $mux 0]]
      puts [format "clocks %s mux output: %.1f ps, derated %.1f to %.1f ps" $tag $mux_middle {*}[lindex $mux 0]]
      dict set ::clock_figures $mode $corner mux $mux_middle
    }

    # Lane pins one by one, with their slew
    set pin_middles {}
    set slews {}
    if { [llength $lanes] != [llength [dict get $times lanes]] } {
      error "clock report: [llength $lanes] lane pins, [llength [dict get $times lanes]] with an arrival of $clock"
    }
    foreach pin $lanes pair [dict get $times lanes] {
      with_output_to_variable text [list report_slews -scenes $scene -digits 2 $pin]
      if { ![regexp {\^ \S+:(\S+)} $text -> slew] } {
        error "clock report: no rising slew at [get_full_name $pin] in $scene"
      }
      lappend pin_middles [nominal $pair]
      lappend slews $slew
      puts [format "clocks %s lane pin %s: %.1f ps, slew %.1f ps" $tag [get_full_name $pin] [nominal $pair] $slew]
    }
    if { [llength $pin_middles] > 0 } {
      set match [expr { [tcl::mathfunc::max {*}$pin_middles] - [tcl::mathfunc::min {*}$pin_middles] }]
      set slew_spread [expr { [tcl::mathfunc::max {*}$slews] - [tcl::mathfunc::min {*}$slews] }]
      puts [format "clocks %s lane pins: matched within %.1f ps, slews within %.1f ps" $tag $match $slew_spread]
      dict set ::clock_figures $mode $corner match $match
      dict set ::clock_figures $mode $corner slews $slew_spread
      dict set ::clock_figures $mode $corner pins_low [tcl::mathfunc::min {*}$pin_middles]
      dict set ::clock_figures $mode $corner pins_high [tcl::mathfunc::max {*}$pin_middles]
    }

    # Lane flops and the core clock over all sinks
    set inside [lane_insertion $mode $corner]
    if { [llength $inside] != 4 } {
      continue
    }
    lassign $inside low_inside high_inside first_middle last_middle
    set flops {}
    set flop_middles {}
    foreach pair [dict get $times lanes] {
      lassign $pair early late
      lappend flops [list [expr { $early + $low_inside }] [expr { $late + $high_inside }]]
      lappend flop_middles [expr { [nominal $pair] + $first_middle }] [expr { [nominal $pair] + $last_middle }]
    }
    set middles [concat $top_middles $flop_middles]
    set all [concat $top $flops]
    set skew [expr { [tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles] }]
    set derated [expr { [tcl::mathfunc::max {*}[lmap pair $all { lindex $pair 1 }]] \
                        - [tcl::mathfunc::min {*}[lmap pair $all { lindex $pair 0 }]] }]
    puts [format "clocks %s lane flops: %.1f to %.1f ps, derated %.1f to %.1f ps" $tag \
      [tcl::mathfunc::min {*}$flop_middles] [tcl::mathfunc::max {*}$flop_middles] \
      [tcl::mathfunc::min {*}[lmap pair $flops { lindex $pair 0 }]] [tcl::mathfunc::max {*}[lmap pair $flops { lindex $pair 1 }]]]
    puts [format "clocks %s core: skew %.1f ps, derated spread %.1f ps" $tag $skew $derated]
    dict set ::clock_figures $mode $corner lane_low [tcl::mathfunc::min {*}$flop_middles]
    dict set ::clock_figures $mode $corner lane_high [tcl::mathfunc::max {*}$flop_middles]
    dict set ::clock_figures $mode $corner skew $skew
  }
  set_mode wide
}
