# Global route figures

source [file join $::env(DESIGN_DIR) slack.tcl]

# Route the repaired netlist again from scratch
# The reroutes that follow each repair spend at most three passes on a small overflow, and
# in the compact outline they left 1 or 2 tracks over the adjusted capacity. A full route runs
# its rounds until the overflow is gone.
puts "grt_report: full global route of the repaired netlist"
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide

# Report slack on the global routes
estimate_parasitics -global_routing
report_slack global_route
report_hold_share global_route
