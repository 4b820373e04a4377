# Limmat-DCS interfaces

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros get 10% each way because their Liberty is a typical view only.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl

# Initiators, clk
set core [at_mean_arrival clk]
set initiator_inputs [get_ports {init*_valid init*_data*}]
set_input_delay {*}$core -max $initiator_budget $initiator_inputs
set_input_delay {*}$core -min 0 $initiator_inputs
set_output_delay {*}$core -max $initiator_budget [get_ports init*_ready]
set_output_delay {*}$core -min 0 [get_ports init*_ready]

# Egress, clk
set egress_outputs [get_ports {egr_valid egr_data* egr_header egr_last}]
set_input_delay {*}$core -max $egress_budget [get_ports egr_ready]
set_input_delay {*}$core -min 0 [get_ports egr_ready]
set_output_delay {*}$core -max $egress_budget $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# Pass-through, clk
set_input_delay {*}$core -max $pass_through_budget [get_ports dma_in*]
set_input_delay {*}$core -min 0 [get_ports dma_in*]
set_output_delay {*}$core -max $pass_through_budget [get_ports dma_out*]
set_output_delay {*}$core -min 0 [get_ports dma_out*]

# Scan, clk
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AHB-Lite, hclk
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# TAP, tck
set jtag [at_mean_arrival tck]
set tap_budget [expr {0.4 * [get_property [get_clocks tck] period]}]
set tap_inputs [get_ports {trst_n tms tdi}]
set_input_delay {*}$jtag -max $tap_budget $tap_inputs
set_input_delay {*}$jtag -min 0 $tap_inputs
set_output_delay {*}$jtag -max $tap_budget [get_ports tdo]
set_output_delay {*}$jtag -min 0 [get_ports tdo]
