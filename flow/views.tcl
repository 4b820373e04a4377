# Hand-off views of one corner

# Load the routed design at one corner
# Each corner has a session of its own: with both loaded, the fast view took the slow
# corner's clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(DESIGN_DIR)/layer_rc.tcl

# Read the constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the model.
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing model
set out $::env(VIEW_DIR)
write_timing_model -library_name limmat_dcs_$corner $out/limmat_dcs_$corner.lib
puts "views: $out/limmat_dcs_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/limmat_dcs.lef
  puts "views: $out/limmat_dcs.lef"
}
