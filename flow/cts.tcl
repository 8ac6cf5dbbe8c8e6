# Timing repair behind the lane clock tree
# Port budgets count from the tree's mean arrival, so the constraints are read again now that it stands.
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement
report_scene_slack "clock tree"

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_slack "after repair"
