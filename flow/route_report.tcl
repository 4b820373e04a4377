# Detailed route finish

# Count the router's violations
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set in [open $report]
  set count [regexp -all {violation type:} [read $in]]
  close $in
  return $count
}
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set markers [count_markers $report]
puts "route_report: $markers router violations after the first call"

# Route again where violations remain
# A further call starts from the wires of the first and reopens only the places that are
# left, such as a via of an M6 egress pin beside the M4 pin below it.
for {set call 2} {$markers > 0 && $call <= 3} {incr call} {
  file delete $report
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set markers [count_markers $report]
  puts "route_report: $markers router violations after call $call"
}

# Count antenna violations
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.rpt]
puts "route_report: $antennas antenna violations"
