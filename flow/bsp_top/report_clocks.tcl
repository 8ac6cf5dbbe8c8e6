# Core clock insertion of the routed top, all three modes, from the extracted layout

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)

# One extraction serves every scene, since the kit has one set of RC rules. It is read after the modes,
# so that the scenes of narrow and shift get it too.
source [file join [file dirname [info script]] modes.tcl]
read_spef $::env(SPEF)

source [file join [file dirname [info script]] clock_report.tcl]
report_core_clock "final"

# Lane domains, from the lane's own report
set domains {}
if { [info exists ::env(LANE_CLOCKS)] && [file exists $::env(LANE_CLOCKS)] } {
  set file [open $::env(LANE_CLOCKS)]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^clocks (\w+) (\w+) (\w+) (core|output): \d+ registers, .* mean (\S+) ps, spread (\S+) ps$} \
            [string trim $line] -> mode corner clock domain mean spread] } {
      dict lappend domains "$mode $corner $domain" [list $clock $mean $spread]
    }
  }
  close $file
}

# Only a limit can fail the check. Targets and the flow's aims are printed beside them with their margin,
# and a figure that is missing fails a limit and is named as not measured against a target.
proc verdict { kind where name figure bound } {
  set bound_text "$kind [join $bound " to "] ps"
  set numbers [lmap value $figure { string is double -strict $value }]
  if { [llength $figure] == 0 || 0 in $numbers } {
    set word [expr { $kind eq "limit" ? "FAIL" : "$kind not measured" }]
    puts "clocks final $word: $where: $name not measured, $bound_text"
    return
  }
  if { [llength $bound] == 2 } {
    set margin [expr { min([lindex $figure 0] - [lindex $bound 0], [lindex $bound 1] - [lindex $figure end]) }]
  } else {
    set margin [expr { $bound - [lindex $figure end] }]
  }
  if { $kind eq "limit" } {
    set word [expr { $margin >= 0.0 ? "PASS" : "FAIL" }]
  } else {
    set word [expr { $margin >= 0.0 ? "$kind met" : "$kind missed" }]
  }
  set figure_text [join [lmap value $figure { format %.1f $value }] " to "]
  puts [format "clocks final %s: %s: %s %s ps, %s, margin %.1f ps" $word $where $name $figure_text $bound_text $margin]
}

proc figure { mode corner args } {
  set values {}
  foreach key $args {
    if { ![dict exists $::clock_figures $mode $corner $key] } {
      return {}
    }
    lappend values [dict get $::clock_figures $mode $corner $key]
  }
  return $values
}

# Limits at SS and FF, targets and aims for insertion at SS, and for matching and skew at SS and FF.
# Shift is reported only, since its 100 MHz clock has no budget.
foreach mode {wide narrow} {
  foreach corner {slow fast} {
    set where "$mode $corner"

    # Limits
    verdict limit $where "top flops and SRAMs, latest" [figure $mode $corner top_high] 350
    verdict limit $where "lane flops, latest" [figure $mode $corner lane_high] 595
    verdict limit $where "core skew" [figure $mode $corner skew] 100
    foreach domain {core output} {
      if { ![dict exists $domains "$mode $corner $domain"] } {
        verdict limit $where "lane $domain domain skew" {} 80
        continue
      }
      foreach entry [dict get $domains "$mode $corner $domain"] {
        lassign $entry clock mean spread
        verdict limit $where "lane $domain domain ($clock) skew" $spread 80
      }
    }

    # Targets
    set mux [figure $mode $corner mux]
    if { $corner eq "slow" } {
      verdict target $where "top pin to mux output" $mux 70
      set trunk {}
      if { [llength $mux] == 1 && [llength [figure $mode $corner pins_low pins_high]] == 2 } {
        set trunk [lmap value [figure $mode $corner pins_low pins_high] { expr { $value - $mux } }]
      }
      verdict target $where "mux output to lane core_clk pins" $trunk 130
      set inside {}
      if { [dict exists $domains "$mode $corner core"] } {
        set inside [lindex [dict get $domains "$mode $corner core"] 0 1]
      }
      verdict target $where "lane core_clk pin to lane core flops, mean" $inside 140
      verdict target $where "top flops and SRAMs" [figure $mode $corner top_low top_high] {290 340}
      verdict target $where "lane flops" [figure $mode $corner lane_low lane_high] {320 360}
    }
    verdict target $where "lane pin match" [figure $mode $corner match] 15
    verdict target $where "lane pin slew match" [figure $mode $corner slews] 10
    verdict target $where "core skew" [figure $mode $corner skew] 70
    if { ![dict exists $domains "$mode $corner output"] } {
      verdict target $where "lane output domain skew" {} 40
    } else {
      foreach entry [dict get $domains "$mode $corner output"] {
        lassign $entry clock mean spread
        verdict target $where "lane output domain ($clock) skew" $spread 40
      }
    }

    # Flow aims, 10 ps inside the limits
    verdict aim $where "core skew" [figure $mode $corner skew] 90
    if { $corner eq "slow" } {
      verdict aim $where "top flops and SRAMs, latest" [figure $mode $corner top_high] 340
    }
  }
}
