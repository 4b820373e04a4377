# Limmat-DCS layout constraints

# Clocks
set constraints [file dirname [info script]]
source $constraints/grade.sdc
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]

# Interfaces and crossings
# scan_en, scan_mode and mbist_mode stay free here, so that placement and repair see the
# shift and capture paths as well as the functional ones. The sign-off modes hold them.
source $constraints/interfaces.sdc
source $constraints/crossings.sdc
source $constraints/scan_chains.sdc

# Scan mode select, tck to clk
# Bound the paths from the TAP's scan_mode through the reset bypass and cut their hold.
# scan_mode is static in every sign-off mode, so only the layout sees these paths.
set scan_mode_pin [get_pins u_tap.u_scan_mode_buf.u_buf/Y]
set_max_delay $crossing_delay -ignore_clock_latency -through $scan_mode_pin
set_false_path -hold -through $scan_mode_pin

# Scan enable into hclk, clk to hclk
# Bound scan_en's paths to the hclk flops and cut their hold. scan_en is timed against clk,
# and the two clocks run in phase only in shift, where the shift mode times these paths.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]
