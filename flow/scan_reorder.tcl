# Scan chain reorder after the clock tree
#
# The stitch after global placement follows the placement alone. Once the tree is built, the
# chains are ordered again by what the stitch measure counts for each link, with the padding
# that hold repair would add where the capturing flop's clock arrives after the launching
# flop's (flow/scan_order.py). Each chain takes a strip of the core from the south edge, and
# its scan ports move to the south edge below it. Chain count, balance and the lockup latches
# keep the rules of the first stitch.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Take the old stitch apart
# The scan ports move, so the buffers between them and the chains go too.
set heads {}
set tails {}
set old_nets {}
for {set i 0} {$i < $chain_count} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      lappend old_nets [[output_of [$iterm getInst]] getName]
    }
    $iterm disconnect
  }
  lappend heads $net
  set bterm [$block findBTerm "scan_out\[$i\]"]
  lappend old_nets [[$bterm getNet] getName]
  $bterm disconnect
  lappend tails $bterm
}
set removed_latches 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set d_net [[$inst findITerm D] getNet]
    set q_net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$q_net ne "NULL" && [llength [$q_net getITerms]] == 0 && [llength [$q_net getBTerms]] == 0} {
      odb::dbNet_destroy $q_net
    }
    if {$d_net ne "NULL"} {
      lappend old_nets [$d_net getName]
    }
    incr removed_latches
  }
}

# Remove buffers left without a load
# Placement repair buffered some long links, with inverter pairs too, and hold repair padded
# some; those buffers now drive nothing, and a string of them left in place would keep an
# undriven input.
set removed_buffers 0
set todo [lsort -unique $old_nets]
while {[llength $todo] > 0} {
  set todo [lassign $todo name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![is_buffer $driver]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed_buffers
  if {$input ne "NULL"} {
    lappend todo [$input getName]
  }
}
puts "scan_reorder: old stitch removed, $removed_latches lockup latches and $removed_buffers buffers left without a load"

# Free places for the scan ports
# Every other track of M5 and M7 on the south edge, outside the macros' halos and at least
# 1 um from the pins that keep their places.
proc south_slots {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $::env(SCAN_PORT_MACRO_GAP_UM)]
  set keep_off [ord::microns_to_dbu 1.0]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] <= [$core yMin] + $halo} {
      lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] == 0} {
        lappend taken [list [expr {[$box xMin] - $keep_off}] [expr {[$box xMax] + $keep_off}]]
      }
    }
  }
  set slots {}
  foreach name {M5 M7} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    set k 0
    foreach x [$grid getGridX] {
      if {[incr k] % 2 || $x < [$core xMin] || $x > [$core xMax]} {
        continue
      }
      set free 1
      foreach span $taken {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $name [ord::dbu_to_microns $x]]
      }
    }
  }
  return $slots
}

# Write what the order needs
# Each flop gives its SI, its early and late clock arrival at the fast corner, its clock
# leaf and the pins of its QN net, the QN pin first. Each leaf gives the tree buffers above
# it with their arrivals, from which the order takes the part of the tree that two flops
# share and that the timer's pessimism removal credits back.
proc pin_centre {object} {
  set box [$object getBBox]
  return [format "%.3f %.3f" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc fast_arrival {inst direction} {
  set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == $direction"]
  if {$direction eq "input"} {
    set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name == CLK"]
  }
  with_output_to_variable text {report_arrival -scene fast $pin}
  if {![regexp {r ([-\d.]+):([-\d.]+)} $text unused early late]} {
    utl::error FLW 913 "scan_reorder: no clock arrival at [$inst getName]"
  }
  return [list $early $late]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_above {net} {
  set levels {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    lappend levels "[$driver getName]:[join [fast_arrival $driver output] :]"
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return [join $levels " "]
}

set flops [scan_flops]
set work [file dirname $::env(SCAN_CHAIN_FILE)]
set order_in [file join $work scan_order_in.txt]
set order_out [file join $work scan_order_out.txt]
set out [open $order_in w]
puts $out "chains $chain_count"
puts $out "balance $::env(SCAN_BALANCE_MAX)"
puts $out "region_chains $::env(SCAN_REGION_CHAINS)"
foreach slot [south_slots] {
  puts $out "slot $slot"
}
foreach flop $flops {
  lassign $flop inst clock edge x y first leaf
  set qn [$inst findITerm QN]
  set pins [list [pin_centre $qn]]
  set net [$qn getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {$iterm ne $qn} {
        lappend pins [pin_centre $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [pin_centre $bterm]
    }
  }
  puts $out [format "flop %s %s/%s %s %d %s %.2f %.2f %d %d %s" [$inst getName] $clock $edge $leaf $first \
    [pin_centre [$inst findITerm SI]] {*}[fast_arrival $inst input] [expr {[llength $pins] > 1}] \
    [llength $pins] [join $pins " "]]
}
foreach leaf [lsort -unique [lmap flop $flops {lindex $flop 6}]] {
  puts $out "tree $leaf [tree_above [$block findNet $leaf]]"
}
close $out

# Order the chains
set python [auto_execok python3]
if {$python eq ""} {
  utl::error FLW 914 "scan_reorder: python3 not found"
}
if {[catch {exec env PYTHONHASHSEED=0 {*}$python [file join $::env(DESIGN_DIR) scan_order.py] $order_in $order_out} message]} {
  utl::error FLW 915 "scan_reorder: $message"
}
puts $message

# Read the order and the port places
set by_name [dict create]
foreach flop $flops {
  dict set by_name [[lindex $flop 0] getName] $flop
}
set chains [lrepeat $chain_count {}]
set places {}
set in [open $order_out]
while {[gets $in line] >= 0} {
  set fields [split $line " "]
  switch [lindex $fields 0] {
    link {
      set i [lindex $fields 1]
      lset chains $i [concat [lindex $chains $i] [list [dict get $by_name [lindex $fields 2]]]]
    }
    port {
      lappend places [lrange $fields 1 end]
    }
    estimate {
      puts [format "scan_reorder: estimate %-22s %5d links %9.1f um" {*}[lrange $fields 1 end]]
    }
  }
}
close $in
if {[tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]] != [llength $flops]} {
  utl::error FLW 916 "scan_reorder: the order holds [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]] of [llength $flops] flops"
}

# Move the scan ports
# Each port gets a buffer of its own beside its pin, because a port may not meet logic
# directly and the old port buffers went with the old stitch.
set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
set core_bottom [[$block getCoreArea] yMin]
foreach place $places {
  lassign $place kind i layer x
  place_pin -pin_name "${kind}\[$i\]" -layer $layer -location [list $x 0] -force_to_die_boundary
  set buffer [odb::dbInst_create $block $port_buffer "${kind}_buffer_$i"]
  $buffer setLocation [ord::microns_to_dbu $x] $core_bottom
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${kind}_buffered_$i"]
  if {$kind eq "scan_in"} {
    [$buffer findITerm A] connect [lindex $heads $i]
    [$buffer findITerm Y] connect $net
    lset heads $i $net
  } else {
    set bterm [lindex $tails $i]
    [$buffer findITerm Y] connect $net
    $bterm connect $net
    lset tails $i [$buffer findITerm A]
  }
}
puts "scan_reorder: [llength $places] scan ports placed on the south edge, each with a buffer"

# Stitch the chains again
set latches 0
set stitch_length 0
set report {}
set steps 0
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]
  lassign [stitch_chain $i $chain [lindex $heads $i]] net rows count length
  lappend report {*}$rows
  incr latches $count
  incr stitch_length $length
  [lindex $tails $i] connect $net
  for {set k 1} {$k < [llength $chain]} {incr k} {
    if {[lindex $chain $k 6] ne [lindex $chain $k-1 6]} {
      incr steps
    }
  }
}
global_connect

write_chain_file $::env(SCAN_CHAIN_FILE) $report
set lengths [lmap chain $chains {llength $chain}]
puts [format "scan_reorder: %d chains of %d to %d flops, %d lockup latches, %d links between leaves, %.0f um of stitch by placement" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $latches $steps [ord::dbu_to_microns $stitch_length]]
puts "scan_reorder: chain order in $::env(SCAN_CHAIN_FILE)"
