# Placed timing at SS for one mode, utilization and threshold mix

set design $::env(DESIGN)
set mode $::env(SIGNOFF_MODE)

read_db $::env(RESULTS)/3_place.odb
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC)
# A level with wire estimates of its own in its flow settings is reported with them
set parasitics flow/$design/parasitics.tcl
if { [file exists $parasitics] } {
  source $parasitics
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

# Cell area over the rows, taps included
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
# Rows are cut around macros and halos, so their area is what cells can use.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] / $units * [$box dy] / $units }]
}
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] / $units * [$master getHeight] / $units }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [$master getType] ne "CORE_WELLTAP" } {
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
set utilization [expr { 100.0 * $cell_area / $row_area }]

set wns [sta::format_time [sta::worst_slack_cmd max] 3]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
puts [format "placed %s %s: WNS %.1f ps, TNS %.1f ps, utilization %.1f%%, cells %d, SLVT %.1f%%" \
  $design $mode $wns $tns $utilization $cells [expr { 100.0 * $slvt / $cells }]]
