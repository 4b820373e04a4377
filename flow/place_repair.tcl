# Setup repair after detailed placement

# Read the constraints again
# The lockup latches came with the chains, after the floorplan's constraints were written.
read_sdc $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Report worst paths
proc report_worst {when} {
  foreach clock {clk hclk tck} {
    set path [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {[llength $path] > 0} {
      puts [format "place_repair: %-6s %-4s setup %.1f ps to %s" $when $clock [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
report_worst before

# Repair setup and legalise
# The flow leaves setup repair until after the clock tree; it runs here as well, so that the
# placed timing shows which paths the RTL still has to shorten.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst after
