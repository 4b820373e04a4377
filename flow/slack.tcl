# Slack and area report

# Report slack at both corners
# Each line gives the stage, the corner, the worst slack and the total negative slack.
proc report_slack {stage} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set worst ""
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
      }
      set path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $path] > 0} {
        set path [lindex $path 0]
        set worst [format "%.1f ps to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
      puts [format "%s: %-4s %-5s WNS %s, TNS %.1f ps, %d endpoints failing" $stage $corner $check $worst $total $failing]
    }
  }
}

# Report standard-cell area
# Macros, taps and fill are left out.
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Report the hold buffers' share of cell area
# Hold repair names its buffers hold*.
proc report_hold_share {stage} {
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr count
    }
  }
  set total [cell_area]
  puts [format "%s: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of cells" $stage $count $area [expr {100.0 * $area / $total}] $total]
}
