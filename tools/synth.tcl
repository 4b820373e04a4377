# Limmat-DCS synthesis

# Read arguments
lassign $argv out_dir dest_slots sdc_file sdc_dir
set sources [lrange $argv 4 end]
set kit $::env(PLATFORM_DIR)
set lib_dir $kit/lib/NLDM
puts "synth: DEST_SLOTS=$dest_slots, [llength $sources] sources, results in $out_dir"
file mkdir $out_dir

set_thread_count 4

# Read slow-corner cells, LVT first
foreach vt {L R SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set stem asap7sc7p5t_${group}_${vt}VT_SS_nldm
    read_liberty [lindex [glob $lib_dir/${stem}_*.lib*] 0]
  }
}

# Read macros last
# The first library sets the units, so the cells come first.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Bar unusable cells
# Flops without a scan twin (Q-output x4) are barred so that every register can be swapped to SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# Price SLVT high
set_layout_estimate -figures {leak_price 0.6}

# Name cells by module
# Logic is still optimised across module borders; the names let the floorplan
# find each unit's cells for its placement region.
set_keep_hierarchy -all -across -min_size 5000

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top limmat_dcs -parameter DEST_SLOTS=$dest_slots -language 1364-2005 {*}$sources
read_sdc -read_dir $sdc_dir $sdc_file

# Build the netlist
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/limmat_dcs.v
puts "synth: netlist $out_dir/limmat_dcs.v"
