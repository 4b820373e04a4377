# Limmat-DCS scan chains outside shift

# Bound the step from each lockup latch into the other clock by one clk period and cut its
# hold. Outside shift clk and hclk are unrelated, and scan_en keeps every SI pin out of use.
# The latches exist only once the chains are stitched.
foreach {launch capture} {clk hclk hclk clk} {
  set lockups [all_registers -clock $launch -level_sensitive]
  if {[llength $lockups]} {
    set_max_delay $crossing_delay -ignore_clock_latency -from $lockups -to [get_clocks $capture]
    set_false_path -hold -from $lockups -to [get_clocks $capture]
  }
}
