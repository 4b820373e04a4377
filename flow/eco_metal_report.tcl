# Metal-only ECO figures

# Load the changed layout
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DESIGN_DIR)/layer_rc.tcl
set_propagated_clock [all_clocks]

# The figures of the final report
source $::env(DESIGN_DIR)/final_figures.tcl

# Slack of the paths through each spare that took a gate
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_g\d+_(\w+)$} [$inst getName] unused kind] && $kind ne "tie"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend used [$inst getName]
      }
    }
  }
}
puts "eco_metal: [llength $used] spares in use: $used"
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    foreach name $used {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -through [get_pins $name/*] \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path eq ""} {
        puts [format "eco_metal: %-4s %-5s %-18s no path" $corner $check $name]
        continue
      }
      puts [format "eco_metal: %-4s %-5s %-18s %7.1f ps, %s to %s" $corner $check $name \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
