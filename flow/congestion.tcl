# Placed congestion

# Load the placed design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Route globally, keeping the overflow
set report $::env(REPORTS_DIR)/${stage}_congestion.rpt
global_route -allow_congestion -congestion_report_file $report

# Sum the overfull edges
set edges 0
set overflow 0
set worst {0 0 ""}
set pending 0
set in [open $report]
while {[gets $in line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line unused capacity usage excess]} {
    incr edges
    incr overflow $excess
    if {$excess > [lindex $worst 0] - [lindex $worst 1]} {
      set worst [list $usage $capacity ""]
      set pending 1
    } else {
      set pending 0
    }
  } elseif {$pending && [regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line unused x y]} {
    lset worst 2 "$x $y"
    set pending 0
  }
}
close $in
puts [format "congestion: %d gcell edges over capacity, %d tracks in all" $edges $overflow]
puts [format "congestion: most overfull edge uses %d of %d tracks, at %s um" {*}$worst]
puts "congestion: report in $report"
