# Placed timing

# Load the slow corner
# The constraints are read afresh, since those on the lockup latches need the stitched chains.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report slack by clock
puts [format "timing: setup WNS %.1f ps, TNS %.1f ps, %d endpoints failing" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
puts [format "timing: hold WNS %.1f ps, TNS %.1f ps, %d endpoints failing" \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set path [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
  if {[llength $path] > 0} {
    puts [format "timing: %-5s setup %.1f ps, %s to %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# List worst clk paths
foreach path [find_timing_paths -path_group clk -path_delay max -group_path_count 8 -endpoint_path_count 1] {
  puts [format "timing: path %.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Count threshold flavours
set cells 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master unused flavour] && ![string match TAPCELL* $master]} {
    incr cells
    dict incr flavours $flavour
  }
}
puts [format "timing: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours SL] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
  [expr {100.0 * [dict get $flavours R] / $cells}]]

# Write the worst paths
set report $::env(REPORTS_DIR)/placed_timing.rpt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing: paths in $report"
