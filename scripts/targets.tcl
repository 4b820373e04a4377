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
if {[string match *.odb $::env(TARGETS_DEF)]} {
  read_db $::env(TARGETS_DEF)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(TARGETS_DEF)
}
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
# A DEF holds no core outline, and the rows stop short of an edge that macros line, so the
# core is the die less the flow's margin.
set die [$block getDieArea]
set margin [ord::microns_to_dbu $::env(CORE_MARGIN_UM)]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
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
set ::net_length [dict create]
set in [open $lengths_file]
while {[gets $in line] >= 0} {
  if {[regexp {^\S+:\s+(\S+)\s+([0-9.]+)\s+[0-9]+\s*$} $line unused name length]} {
    dict set ::net_length $name $length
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

proc net_length {net} {
  if {[dict exists $::net_length [$net getName]]} {
    return [dict get $::net_length [$net getName]]
  }
  return ""
}

# Pins of a net other than one pin and the driver
proc other_pins {net skip} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $skip && ![$iterm isOutputSignal]} {
      lappend pins [centre [$iterm getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm ne $skip && [$bterm getIoType] ne "INPUT"} {
      lappend pins [centre [$bterm getBBox]]
    }
  }
  return $pins
}

proc nearest {pin pins} {
  lassign $pin x y
  set best ""
  foreach other $pins {
    lassign $other ox oy
    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [centre [$iterm getBBox]] [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [centre [$bterm getBBox]] ""]
    }
  }
  return [list "" ""]
}

# Follow one link from its chain pin back to the net that it shares with logic
# A net that carries only this link (its driver and the one load) counts its whole route,
# and the walk goes on through its driver if that is a buffer: hold repair and placement
# repair put strings of buffers into long or fast links. Returns the wire counted so far,
# the buffers passed, and the shared net with the pin by which the link hangs on it.
proc follow_link {net pin} {
  set length 0.0
  for {set depth 0} {$depth < 32} {incr depth} {
    set others [other_pins $net $pin]
    lassign [driver_pin $net] driver_box driver
    set ::link_driver $driver
    if {[llength $others] > 0} {
      return [list $length $depth $net $pin]
    }
    set routed [net_length $net]
    if {$routed ne ""} {
      set length [expr {$length + $routed}]
    } elseif {$driver_box ne ""} {
      set length [expr {$length + [um [nearest [centre [$pin getBBox]] [list $driver_box]]]}]
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [list $length $depth "" ""]
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  return [list $length $depth "" ""]
}

# Class of a link
# By the flops at its two ends: on one clock leaf or on two, with or without hold buffers
# between them, or a link to a scan port or through a lockup latch.
proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

proc link_class {pin driver depth} {
  if {[string match *dbBTerm* $pin]} {
    return "to scan_out"
  }
  if {$driver eq ""} {
    return "from scan_in"
  }
  set sink [$pin getInst]
  if {[regexp {^D[HL]Lx} [[$sink getMaster] getName]] || [regexp {^D[HL]Lx} [[$driver getMaster] getName]]} {
    return "lockup latch"
  }
  if {[clock_net $driver] eq [clock_net $sink]} {
    return "within one clock leaf"
  }
  if {$depth > 0} {
    return "between leaves, hold buffers"
  }
  return "between leaves, direct"
}

set ::class_wire [dict create]
proc add_to_class {class length links} {
  if {![dict exists $::class_wire $class]} {
    dict set ::class_wire $class [list 0 0.0]
  }
  lassign [dict get $::class_wire $class] count wire
  dict set ::class_wire $class [list [expr {$count + $links}] [expr {$wire + $length}]]
}

# Measure the stitch
# Nets that carry a link alone count whole. On a net that also feeds logic, the link
# counts the distance from its pin to the nearest other pin of the net, which bounds the
# wire that the pin adds to the net's tree.
set dedicated_length 0.0
set links 0
set buffered 0
set shared [dict create]
set link_classes [dict create]
set link_file [open [file join $::env(TARGETS_DIR) stitch_links.txt] w]
puts $link_file "# chain pin, wire on nets of the link alone (um), buffers passed, shared net"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [stitch_sink $iterm]} {
      lappend pins $iterm "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend pins $bterm [$bterm getName]
    }
  }
  foreach {pin name} $pins {
    lassign [follow_link $net $pin] length depth end_net end_pin
    set class [link_class $pin $::link_driver $depth]
    if {$end_pin ne ""} {
      dict set link_classes $end_pin $class
    }
    add_to_class $class $length 1
    set dedicated_length [expr {$dedicated_length + $length}]
    incr links
    incr buffered [expr {$depth > 0}]
    set end_name ""
    if {$end_net ne ""} {
      set end_name [$end_net getName]
      dict lappend shared $end_name $end_pin
    }
    puts $link_file [format "%s %.3f %d %s" $name $length $depth $end_name]
  }
}
close $link_file

set shared_length 0.0
dict for {name chain_pins} $shared {
  set net [$block findNet $name]
  set kept {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $chain_pins $iterm] < 0} {
      lappend kept [centre [$iterm getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $chain_pins $bterm] < 0} {
      lappend kept [centre [$bterm getBBox]]
    }
  }
  foreach pin $chain_pins {
    set distance [um [nearest [centre [$pin getBBox]] $kept]]
    set shared_length [expr {$shared_length + $distance}]
    add_to_class [dict get $link_classes $pin] $distance 0
  }
}
set stitch_length [expr {$dedicated_length + $shared_length}]
foreach class {"within one clock leaf" "between leaves, direct" "between leaves, hold buffers" \
    "from scan_in" "to scan_out" "lockup latch"} {
  if {[dict exists $::class_wire $class]} {
    lassign [dict get $::class_wire $class] count wire
  } else {
    lassign {0 0.0} count wire
  }
  puts [format "targets: stitch class %-30s %5d links %8.0f um" $class $count $wire]
}
puts [format "targets: %d chain links, %d of them through buffers, %d hang on nets that also feed logic" \
  $links $buffered [tcl::mathop::+ 0 {*}[lmap {k v} $shared {llength $v}]]]
puts [format "targets: stitch %.0f um on nets of the chains alone, %.0f um on shared nets" \
  $dedicated_length $shared_length]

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
