# Floorplan grid IR drop

# Load the placed design
# Typical cells are read, as the power sign-off reads them.
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the constraints without their driving cells
# The driving cells name the slow library, which this session does not load.
set sdc_in [open $::env(RESULTS_DIR)/3_place.sdc]
set sdc_copy [file join $::env(REPORTS_DIR) ir_constraints.sdc]
set sdc_out [open $sdc_copy w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $sdc_copy
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set supply 0.70

# Set strap resistance
source [file join [file dirname [info script]] layer_rc.tcl]

# Set macro power
set macro_mw [dict create fakeram_256x128 4.0 fakeram7_256x32 1.5 fakeregfile_128x64 2.5]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [expr {[dict get $macro_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macro_total [expr {$macro_total + $power}]
  }
}

# Estimate the cells
# Data toggles 0.1 times a clock; clocks toggle twice.
set_power_activity -input -activity 0.1
report_power > $::env(REPORTS_DIR)/ir_power.rpt
set groups [sta::design_power [sta::cmd_scene]]
set cell_total [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]
puts [format "ir: power %.1f mW of macros and %.1f mW of cells, %.1f mW in all" [expr {$macro_total * 1e3}] \
  [expr {$cell_total * 1e3}] [expr {($macro_total + $cell_total) * 1e3}]]

# Feed rails at bumps
# The bumps stand on a checkerboard centred on the die with every pad over it, VDD at
# the lower left. Points lie on the M9 straps of the rail under each pad.
set pitch $::env(BUMP_PITCH_UM)
set pad $::env(BUMP_PAD_UM)
set results {}
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die dx]]
set die_y [ord::dbu_to_microns [$die dy]]
set columns [expr {int(($die_x - $pad) / $pitch) + 1}]
set rows [expr {int(($die_y - $pad) / $pitch) + 1}]
set left [expr {($die_x - ($columns - 1) * $pitch) / 2.0}]
set bottom [expr {($die_y - ($rows - 1) * $pitch) / 2.0}]
foreach net_name {VDD VSS} volts [list $supply 0.0] parity {0 1} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
          [ord::dbu_to_microns [$wire getDX]]]
      }
    }
  }
  set file $::env(OBJECTS_DIR)/bumps_$net_name.txt
  set out [open $file w]
  set bumps 0
  set points 0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 != $parity} {
        continue
      }
      set bx [expr {$left + $pitch * $i}]
      set by [expr {$bottom + $pitch * $j}]
      incr bumps
      foreach strap [lsort -unique $straps] {
        lassign $strap x width
        if {abs($x - $bx) > $pad / 2.0} {
          continue
        }
        for {set dy [expr {-$pad / 2.0 + 2.0}]} {$dy < $pad / 2.0} {set dy [expr {$dy + 4.0}]} {
          puts $out [format "%.3f, %.3f, %.3f, %.3f" $x [expr {$by + $dy}] $width $volts]
          incr points
        }
      }
    }
  }
  close $out
  puts "ir: $net_name fed at $bumps bumps, $points points on M9"
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set voltages $::env(REPORTS_DIR)/ir_$net_name.csv
  analyze_power_grid -net $net_name -vsrc $file -voltage_file $voltages -error_file $::env(REPORTS_DIR)/ir_$net_name.err

  # Find the worst drop
  set worst 0.0
  set where ""
  set in [open $voltages]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at $x $y"
    }
  }
  close $in
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "ir: %s worst drop %.1f mV, %.2f%% of %.2f V (limit %.1f%%), %s" $net_name \
    [expr {$worst * 1e3}] $percent $supply $::env(IR_DROP_LIMIT_PCT) $where]
  lappend results $percent
}

if {[tcl::mathfunc::max {*}$results] > $::env(IR_DROP_LIMIT_PCT)} {
  puts "ir: over the limit"
  exit 1
}
