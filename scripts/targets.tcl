# Measured layout targets

set failures 0
proc judge {ok item figure} {
  puts [format "targets: %-4s %-40s %s" [expr {$ok ? "ok" : "FAIL"}] $item $figure]
  if {!$ok} {
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TARGETS_DEF)
puts "targets: $::env(TARGETS_DEF)"
set block [ord::get_db_block]

# Sort the instances
# Fill, decap and tap cells hold no logic, so they count in the utilisation alone.
set logic_count 0
set slvt_count 0
set logic_area 0.0
set hold_count 0
set hold_area 0.0
set placed_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {$type ne "CORE_SPACER"} {
    set placed_area [expr {$placed_area + $area}]
  }
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    continue
  }
  incr logic_count
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt_count
  }
  # Count hold buffers
  # Hold repair names every buffer it inserts hold followed by a number.
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "targets: %d logic cells of %.1f um2, %d macros" $logic_count $logic_area $macro_count]

# Judge the SLVT share
set slvt_share [expr {100.0 * $slvt_count / max($logic_count, 1)}]
judge [expr {$logic_count > 0 && $slvt_share <= 28.0}] "SLVT at most 28% of instances" \
  [format "%.1f%%, %d of %d" $slvt_share $slvt_count $logic_count]

# Judge the hold buffers
set hold_share [expr {100.0 * $hold_area / max($logic_area, 1e-9)}]
judge [expr {$logic_area > 0 && $hold_share < 8.0}] "hold buffers under 8% of cell area" \
  [format "%.2f%%, %d buffers of %.1f um2" $hold_share $hold_count $hold_area]

# Report the utilisation
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "targets: utilisation %.1f%% of the %.0f um2 core, cells and macros without fill" \
  [expr {100.0 * $placed_area / $core_area}] $core_area]

# Route globally where the layout has no wires
if {[grt::have_detailed_routes]} {
  set kind detailed
  set wire_source "routed wires"
} else {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  set kind global
  set wire_source "global-route estimate, no routed DEF"
}

# Sum the signal wire
# The summary by layer leaves out supply nets and counts each wire once.
with_output_to_variable summary {
  report_wire_length -summary -${kind}_route
}
set signal_length 0.0
foreach line [split $summary "\n"] {
  if {[regexp {^\s*(M[0-9]+)\s+([0-9.]+)\s*um} $line unused layer length]} {
    set signal_length [expr {$signal_length + $length}]
  }
}
puts [format "targets: signal wire %.0f um (%s)" $signal_length $wire_source]

# Read the wire of each net
set lengths_file [file join $::env(TARGETS_DIR) net_lengths.txt]
report_wire_length -net [get_nets *] -${kind}_route -file $lengths_file
set net_length [dict create]
set in [open $lengths_file]
while {[gets $in line] >= 0} {
  if {[regexp {^\S+:\s+(\S+)\s+([0-9.]+)\s+[0-9]+\s*$} $line unused name length]} {
    dict set net_length $name $length
  }
}
close $in

# Mark the stitch pins
# Scan inputs, lockup latch inputs and the scan_out ports are the chain's own sinks.
proc stitch_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  return [expr {([string match SDF* [$master getName]] && $pin eq "SI") ||
                ([regexp {^D[HL]Lx} [$master getName]] && $pin eq "D")}]
}

# Measure the stitch
# A net that feeds only chain pins counts its whole route. Where a flop output also feeds
# logic, each chain pin counts its distance to the nearest other pin of the net, which
# bounds the wire that the link adds to the net's tree. A net without a route is counted
# the same way.
set stitch_length 0.0
set dedicated 0
set feeding_logic 0
set links 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set chain_pins {}
  set other_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [stitch_sink $iterm]} {
      lappend chain_pins [centre [$iterm getBBox]]
    } else {
      lappend other_pins [centre [$iterm getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend chain_pins [centre [$bterm getBBox]]
    } else {
      lappend other_pins [centre [$bterm getBBox]]
    }
  }
  if {[llength $chain_pins] == 0} {
    continue
  }
  incr links [llength $chain_pins]
  if {[llength $other_pins] > 1} {
    incr feeding_logic
  } else {
    incr dedicated
    if {[dict exists $net_length [$net getName]]} {
      set stitch_length [expr {$stitch_length + [dict get $net_length [$net getName]]}]
      continue
    }
  }
  foreach pin $chain_pins {
    lassign $pin x y
    set nearest ""
    foreach other $other_pins {
      lassign $other ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      set stitch_length [expr {$stitch_length + [um $nearest]}]
    }
  }
}
puts [format "targets: %d chain links, %d nets feed only the chains, %d also feed logic" $links $dedicated $feeding_logic]

# Judge the stitch wire
set stitch_share [expr {100.0 * $stitch_length / max($signal_length, 1e-9)}]
judge [expr {$links > 0 && $signal_length > 0 && $stitch_share <= 3.0}] "scan stitch at most 3% of signal wire" \
  [format "%.2f%%, %.0f of %.0f um (%s)" $stitch_share $stitch_length $signal_length $wire_source]

# Skew at the port registers is judged by sign-off's clock check on the routed block.
puts "targets: port-register skew is left to the sign-off clock check"

if {$failures > 0} {
  puts "targets: FAIL, $failures targets missed"
  exit 1
}
puts "targets: PASS"
