# Timing repair after the clock tree

source [file join $::env(DESIGN_DIR) slack.tcl]
set block [ord::get_db_block]

proc centre {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Report a macro's clock arrival at the slow corner
proc report_clock_latency_of {name} {
  foreach pin [get_pins $name/*clk] {
    with_output_to_variable text [list report_arrival -scene slow -digits 1 $pin]
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text unused early late]} {
      puts [format "cts_repair: %s clock arrival %.1f to %.1f ps" [get_full_name $pin] $early $late]
    }
  }
}

# Find the ungated leaves of clk
# A leaf is a tree buffer that drives register clock pins; one behind a clock gate is left out,
# so that a macro never waits on an enable.
proc behind_gate {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq "clk"} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] eq "clk"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [regexp {^BUF} [[$driver getMaster] getName]] && ![behind_gate $net]} {
    lappend leaves [list $net {*}[centre $driver]]
  }
}
puts "cts_repair: [llength $leaves] ungated leaf nets of clk"

# Hang each macro on the register tree
# Each macro gets a buffer of its own beside its clock pins, fed two levels above the nearest
# ungated leaf, so that one strong buffer stands in for the two levels to the registers.
# Tied to a leaf itself, a bank was clocked 60 to 190 ps after the registers.
set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set macros [dict create]
foreach iterm $::macro_clock_pins {
  dict lappend macros [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name pins} $macros {
  set macro [[lindex $pins 0] getInst]
  lassign [centre [lindex $pins 0]] x y
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed $best
  for {set level 0} {$level < 2} {incr level} {
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set feed [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }

  # Stand the buffer outside the halo, level with the pins
  set box [$macro getBBox]
  set halo [ord::microns_to_dbu $::env(MACRO_CLOCK_BUFFER_GAP_UM)]
  if {[ord::microns_to_dbu $x] < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $halo - [$master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $master macro_clkbuf_$index]
  set net [odb::dbNet_create $block macro_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $buffer_x [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  puts [format "cts_repair: %s on macro_clkbuf_%d, fed from %s, %.1f um away" $name $index [$feed getName] $best_distance]
  incr index
}
global_connect

# Stitch the chains again leaf by leaf
source [file join $::env(DESIGN_DIR) scan_reorder.tcl]

# Read the constraints for the built tree
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
foreach name [dict keys $macros] {
  report_clock_latency_of $name
}

# Size up slow tree buffers
# The tree builder can leave a small buffer on a heavy branch. In the released outline it
# left a BUFx4 on 35 fF with a 133 ps transition at the slow corner, and the ten egress
# registers below it arrived 53 ps after the mean, over the port-skew limit at 1 GHz. The
# other tree buffers of both outlines stay under 55 ps, so one over 70 ps takes the largest
# buffer of the tree's list.
regexp {\-buf_list \{([^\}]*)\}} $::env(CTS_ARGS) unused tree_buffers
set largest_buffer [lindex $tree_buffers end]
set resized 0
foreach inst [get_cells clkbuf_*] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set transition [get_property $output slew_max_rise]
  if {$transition > 70.0 && [get_property $inst ref_name] ne $largest_buffer} {
    puts [format "cts_repair: %s %s with a %.1f ps transition becomes %s" [get_full_name $inst] \
      [get_property $inst ref_name] $transition $largest_buffer]
    replace_cell $inst $largest_buffer
    incr resized
  }
}
puts "cts_repair: $resized tree buffers sized up"
detailed_placement
estimate_parasitics -placement
report_slack cts_repair_before

# Repair setup
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Repair hold at both corners
set area_before [cell_area]
repair_timing_helper -hold
set area_after [cell_area]
puts [format "cts_repair: hold repair added %.1f um2, %.2f%% of %.1f um2 of cells" \
  [expr {$area_after - $area_before}] [expr {100.0 * ($area_after - $area_before) / $area_after}] $area_after]

# Legalise and report
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_slack cts_repair
report_hold_share cts_repair
