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

# Targets
# Insertion to the top's flops and SRAMs is held at SS, where the budget is set. Pin match, slew and skew are
# held at SS and FF in both functional modes. Shift is reported only, since its 100 MHz clock has no budget.
proc verdict { ok text } {
  puts "clocks final [expr { $ok ? "PASS" : "FAIL" }]: $text"
}
foreach mode {wide narrow} {
  foreach corner {slow fast} {
    if { ![dict exists $::clock_figures $mode $corner skew] } {
      verdict 0 "$mode $corner: no figures"
      continue
    }
    set figures [dict get $::clock_figures $mode $corner]
    verdict [expr { [dict get $figures match] <= 15.0 }] \
      [format "%s %s: lane pins matched within %.1f ps, target 15 ps" $mode $corner [dict get $figures match]]
    verdict [expr { [dict get $figures slews] <= 10.0 }] \
      [format "%s %s: lane pin slews within %.1f ps, target 10 ps" $mode $corner [dict get $figures slews]]
    verdict [expr { [dict get $figures skew] <= 90.0 }] \
      [format "%s %s: core skew %.1f ps, target 90 ps, limit 100 ps" $mode $corner [dict get $figures skew]]
    if { $corner eq "slow" } {
      set low [dict get $figures top_low]
      set high [dict get $figures top_high]
      verdict [expr { $low >= 290.0 && $high <= 340.0 }] \
        [format "%s %s: top flops and SRAMs %.1f to %.1f ps, target 290 to 340 ps, limit 350 ps" $mode $corner $low $high]
      verdict [expr { [dict get $figures lane_high] <= 595.0 }] \
        [format "%s %s: lane flops up to %.1f ps, limit 595 ps" $mode $corner [dict get $figures lane_high]]
    }
  }
}
