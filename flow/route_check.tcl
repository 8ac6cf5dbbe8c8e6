# Slack on the global route, which the make step reads before detailed routing
estimate_parasitics -global_routing
report_scene_slack "global route"
