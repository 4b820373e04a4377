# Global route figures

source [file join $::env(DESIGN_DIR) slack.tcl]

# Report slack on the global routes
estimate_parasitics -global_routing
report_slack global_route
report_hold_share global_route
