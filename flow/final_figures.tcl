# Final figures

source [file join $::env(DESIGN_DIR) slack.tcl]

# Read the extracted parasitics at both corners
# The stock report reads the SPEF once, for the first corner only.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_slack final
report_hold_share final
report_clock_skew -digits 1

# Count threshold flavours
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master unused flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
puts [format "final: %d cells, SLVT %.1f%%, cell area %.1f um2" $cells [expr {100.0 * $slvt / $cells}] [cell_area]]
