# Top clock tree: SRAM clocks back on the tree, the lanes' trunk, then timing repair

source [file join $::env(FLOW_DIR) sram_clocks.tcl]
source [file join $::env(FLOW_DIR) lane_clock.tcl]

# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
source [file join $::env(FLOW_DIR) .. slack.tcl]
source [file join $::env(FLOW_DIR) modes.tcl]
source [file join $::env(FLOW_DIR) clock_report.tcl]
estimate_parasitics -placement
report_scene_slack "clock tree"
report_core_clock "clock tree"

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_slack "after repair"
report_core_clock "after repair"
