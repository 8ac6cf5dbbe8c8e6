# Slack and clock insertion on the global route, which the make step reads before detailed routing
source [file join $::env(FLOW_DIR) clock_report.tcl]
estimate_parasitics -global_routing
report_scene_slack "global route"
report_core_clock "global route"
