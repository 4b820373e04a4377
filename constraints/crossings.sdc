# Limmat-DCS clock crossings

# clk is the faster clock of every pair in every mode, so one clk period bounds each crossing.
set crossing_delay [get_property [get_clocks clk] period]

# Core reset
# Bound rst_n from the port and cut its removal, because it is asserted asynchronously and
# released through u_reset_sync. In scan_mode the same bound covers its direct path to the flops.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AHB request to the core, hclk to clk
# Bound the request level into its two-flop synchroniser and cut its hold, since hclk and clk are asynchronous.
set request_sync [get_pins u_regs.u_req_sync.stage1*/D]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync

# Bound the held address, write flag and write data, and cut their hold. They load only
# while no request is raised and no hold-off runs, so they are stable from the edge that
# raises the request until the core can no longer serve it.
set request_fields [get_cells {u_ahb.addr_q* u_ahb.write_q* u_ahb.wdata_q*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]

# Core answer to the AHB slave, clk to hclk
# Bound the acknowledge and busy levels into their synchronisers and cut their hold, since the clocks are asynchronous.
set answer_sync [get_pins {u_ahb.u_ack_sync.stage1*/D u_ahb.u_busy_sync.stage1*/D}]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to $answer_sync
set_false_path -hold -from [get_clocks clk] -to $answer_sync

# Bound the read data and error flag and cut their hold. The core holds them while the
# acknowledge is high, and the slave takes them only after the synchronised acknowledge.
set answer_fields [get_cells {u_regs.rdata_q* u_regs.err_q*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $answer_fields -to [get_clocks hclk]
set_false_path -hold -from $answer_fields -to [get_clocks hclk]

# MBIST controls, tck to clk
# Bound mbist_mode and mbist_start into their synchroniser in u_mbist and cut their hold, since
# tck and clk are asynchronous. trst_n reaches it through the clear of the TAP flops too.
set mbist_sync [get_pins u_mbist.u_tck_sync.stage1*/D]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks tck] -to $mbist_sync
set_false_path -hold -from [get_clocks tck] -to $mbist_sync

# MBIST results, clk to tck
# Bound the done flag into its synchroniser in the TAP and cut its hold, since the clocks are asynchronous.
set done_sync [get_pins u_tap.u_done_sync.stage1*/D]
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk] -to $done_sync
set_false_path -hold -from [get_clocks clk] -to $done_sync

# Bound the fail flags and cut their hold. The TAP captures them only behind the
# synchronised done, and they stay fixed while that is high, because only a start changes
# them and a start needs an update that cleared done at least four tck cycles before.
set fail_flags [get_cells u_mbist.fail_flags*]
set_max_delay $crossing_delay -ignore_clock_latency -from $fail_flags -to [get_clocks tck]
set_false_path -hold -from $fail_flags -to [get_clocks tck]
