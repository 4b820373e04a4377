# Metal-only ECO on spare cells

set list_file $::env(ECO_LIST)
set out_dir $::env(ECO_DIR)
set top $::env(DESIGN_NAME)

# Load the routed and filled base
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_BASE)
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DESIGN_DIR)/layer_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "eco_metal: $list_file on $::env(ECO_BASE)"

# Free spares by kind
# A spare is free while every input is on its group's tie net and its output is open.
set spare_kinds {}
set spare_masters [dict create]
foreach {kind cell} $::env(SPARE_CELLS) {
  lappend spare_kinds $kind
  dict set spare_masters $kind [[ord::get_db] findMaster $cell]
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g\d+_(\w+)$} [$inst getName] unused kind] || $kind eq "tie"} {
    continue
  }
  set tie [regsub {_[^_]+$} [$inst getName] {_tie_net}]
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set unused 0
      }
    } elseif {$net eq "NULL" || [$net getName] ne $tie} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free $kind $inst
  }
}

# Centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net a source names: a pin's net, the net behind a port's buffer, or a new net
proc resolve {source} {
  set block [ord::get_db_block]
  if {[regexp {^port:(\S+)$} $source unused port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      return [list error "no port $port"]
    }
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[regexp {^(BUF|HB[1-4])} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1 || [llength [[$bterm getNet] getITerms]] != 1} {
      return [list error "port $port is not on one buffer alone"]
    }
    set inst [lindex $buffers 0]
    set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
    return [list net [[$inst findITerm $pin] getNet]]
  }
  if {[regexp {^(.+)/(\w+)$} $source unused name pin]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      return [list error "no instance $name"]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return [list error "$name has no connected pin $pin"]
    }
    return [list net [$iterm getNet]]
  }
  if {[regexp {^eco_\w+$} $source]} {
    return [list new $source]
  }
  return [list error "source $source is neither INSTANCE/PIN, port:NAME nor a new net eco_*"]
}

# Read and check every line before anything is changed
set gates {}
set rewires {}
set errors {}
set drivers [dict create]
set loads [dict create]
set number 0
set in [open $list_file]
while {[gets $in line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set where "$list_file:$number"
  switch -- [lindex $words 0] {
    gate {
      lassign $words unused name kind
      if {$kind ni $spare_kinds} {
        lappend errors "$where: the spares hold no cell of kind $kind"
        continue
      }
      set master [dict get $spare_masters $kind]
      set pins {}
      foreach pair [lrange $words 3 end] {
        if {![regexp {^(\w+)=(\S+)$} $pair unused pin source]} {
          lappend errors "$where: '$pair' is not PIN=SOURCE"
          continue
        }
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
          lappend errors "$where: [$master getName] has no pin $pin"
          continue
        }
        set resolved [resolve $source]
        if {[lindex $resolved 0] eq "error"} {
          lappend errors "$where: [lindex $resolved 1]"
          continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {[lindex $resolved 0] ne "new"} {
            lappend errors "$where: output $pin must drive a new net eco_*"
            continue
          }
          dict lappend drivers $source $name
        } elseif {[lindex $resolved 0] eq "new"} {
          dict lappend loads $source $name
        }
        lappend pins $pin $source
      }
      lappend gates [list $name $kind $pins]
    }
    rewire {
      if {[llength $words] != 4} {
        lappend errors "$where: rewire takes an instance, an input pin and a source"
        continue
      }
      lassign $words unused name pin source
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend errors "$where: no instance $name"
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
        lappend errors "$where: $name has no input pin $pin"
        continue
      }
      if {[lindex [resolve $source] 0] eq "error"} {
        lappend errors "$where: [lindex [resolve $source] 1]"
        continue
      }
      if {[lindex [resolve $source] 0] eq "new"} {
        dict lappend loads $source $name/$pin
      }
      lappend rewires [list $name $pin $source]
    }
    default {
      lappend errors "$where: unknown change '[lindex $words 0]'"
    }
  }
}
close $in

# Each new net has one driver and a load
foreach net [lsort -unique [concat [dict keys $drivers] [dict keys $loads]]] {
  if {![dict exists $drivers $net] || [llength [dict get $drivers $net]] != 1} {
    lappend errors "$list_file: new net $net needs one driving gate"
  }
  if {![dict exists $loads $net]} {
    lappend errors "$list_file: new net $net has no load"
  }
}

# Enough free spares of each kind
set needed [dict create]
foreach gate $gates {
  dict incr needed [lindex $gate 1]
}
dict for {kind count} $needed {
  set have [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
  if {$count > $have} {
    lappend errors "$list_file: $count gates of kind $kind, and $have spares of it are free"
  }
}

# Stop on a bad list before anything is changed
foreach error $errors {
  puts "eco_metal: FAIL $error"
}
if {[llength $errors] > 0} {
  puts "eco_metal: FAIL [llength $errors] bad lines, nothing was changed or written"
  exit 1
}
if {[llength $gates] + [llength $rewires] == 0} {
  puts "eco_metal: FAIL $list_file lists no change"
  exit 1
}

# Pick the nearest free spare for each gate
# Gates are taken in the order of how many of their nets are already placed: pins of placed
# cells count, and so do spares chosen before. The spare nearest to their centre is taken.
proc anchors {gate chosen} {
  global rewires block
  lassign $gate name kind pins
  set points {}
  foreach {pin source} $pins {
    set resolved [resolve $source]
    if {[lindex $resolved 0] eq "net"} {
      foreach iterm [[lindex $resolved 1] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
      continue
    }
    dict for {other spare} $chosen {
      foreach gate_other $::gates {
        if {[lindex $gate_other 0] eq $other && $source in [lindex $gate_other 2]} {
          lappend points [centre $spare]
        }
      }
    }
    foreach rewire $rewires {
      if {[lindex $rewire 2] eq $source} {
        lappend points [centre [$block findInst [lindex $rewire 0]]]
      }
    }
  }
  return $points
}

set chosen [dict create]
set order {}
while {[dict size $chosen] < [llength $gates]} {
  set best {}
  set best_count -1
  foreach gate $gates {
    if {[dict exists $chosen [lindex $gate 0]]} {
      continue
    }
    set count [llength [anchors $gate $chosen]]
    if {$count > $best_count} {
      set best $gate
      set best_count $count
    }
  }
  lassign $best name kind pins
  set points [anchors $best $chosen]
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / max(1, [llength $points])}]
  set y [expr {$y / max(1, [llength $points])}]
  set nearest {}
  set nearest_distance {}
  foreach spare [dict get $free $kind] {
    lassign [centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $spare
      set nearest_distance $distance
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $nearest]
  dict set chosen $name $nearest
  lappend order $name
  puts [format "eco_metal: gate %-8s %-6s on %-18s %6.1f um from the centre of %d placed pins" \
    $name $kind [$nearest getName] [ord::dbu_to_microns $nearest_distance] [llength $points]]
}

# Note the cells and the supply wires before the change
proc placement_sign {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  return [lsort $lines]
}
proc supply_sign {} {
  set lines {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend lines "[$net getName] $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
      }
    }
  }
  return [lsort $lines]
}
proc wire_sign {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return "[$wire getLength] [$wire count]"
}
set cells_before [placement_sign]
set supply_before [supply_sign]

# Connect the spares
# Tie nets and spares are marked do-not-touch in the base, which also stops a connection, so
# the mark is lifted for the edit and set again after it.
global_route -start_incremental
set touched {}
set created [dict create]
proc net_for {source} {
  global created block
  set resolved [resolve $source]
  if {[lindex $resolved 0] eq "net"} {
    return [lindex $resolved 1]
  }
  if {![dict exists $created $source]} {
    set net [odb::dbNet_create $block $source]
    $net setSigType SIGNAL
    dict set created $source $net
  }
  return [dict get $created $source]
}
proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# Resolve every source before the first pin moves, since a rewire changes what a pin names
set nets [dict create]
foreach gate $gates {
  foreach {pin source} [lindex $gate 2] {
    dict set nets $source [net_for $source]
  }
}
foreach rewire $rewires {
  dict set nets [lindex $rewire 2] [net_for [lindex $rewire 2]]
}
foreach name $order {
  set spare [dict get $chosen $name]
  set gate [lsearch -inline -index 0 $gates $name]
  $spare setDoNotTouch 0
  foreach {pin source} [lindex $gate 2] {
    move_pin [$spare findITerm $pin] [dict get $nets $source]
  }
  $spare setDoNotTouch 1
  puts "eco_metal: [$spare getName] takes gate $name: [lindex $gate 2]"
}
foreach rewire $rewires {
  lassign $rewire name pin source
  move_pin [[$block findInst $name] findITerm $pin] [dict get $nets $source]
  puts "eco_metal: rewire $name/$pin to $source"
}
foreach inst [$block getInsts] {
  if {[string match spare_g*_tie [$inst getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# Route the touched nets again
set routed {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend routed $net
  }
}
set signs [dict create]
foreach net [$block getNets] {
  if {$net ni $routed} {
    dict set signs [$net getName] [wire_sign $net]
  }
}
foreach net $routed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_metal: [llength $routed] nets to route: [lmap net $routed {$net getName}]"
global_route -end_incremental
set report $out_dir/route_drc.rpt
file mkdir $out_dir
file delete $report
if {[catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
  puts "eco_metal: FAIL detailed route stopped: $message"
  exit 1
}

# Fail on router violations and on any other change
if {![file exists $report]} {
  puts "eco_metal: FAIL the router wrote no violation report"
  exit 1
}
set in [open $report]
set markers [regexp -all {violation type:} [read $in]]
close $in
puts "eco_metal: $markers router violations"
if {$markers > 0} {
  puts "eco_metal: FAIL router violations left, see $report"
  exit 1
}
foreach net $routed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "eco_metal: FAIL [$net getName] has no wire"
    exit 1
  }
}
set changed {}
dict for {name sign} $signs {
  set net [$block findNet $name]
  if {$net ne "NULL" && [wire_sign $net] ne $sign} {
    lappend changed $name
  }
}
puts "eco_metal: [llength $changed] of [dict size $signs] other nets have other wires: [lrange $changed 0 9]"
if {[llength $changed] > 0} {
  puts "eco_metal: FAIL nets that the list does not touch were routed again"
  exit 1
}
if {[placement_sign] ne $cells_before} {
  puts "eco_metal: FAIL cells were added, removed, moved or resized"
  exit 1
}
puts "eco_metal: [llength $cells_before] cells, fill included, in the same places with the same masters"
if {[supply_sign] ne $supply_before} {
  puts "eco_metal: FAIL the supply wires changed"
  exit 1
}
puts "eco_metal: [llength $supply_before] supply wires unchanged"

# Write the database, DEF and netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $out_dir/$top.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out_dir/$top.def
write_verilog -remove_cells $physical $out_dir/$top.v

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/$top.spef
puts "eco_metal: $out_dir/$top.odb, .def, .v and .spef written"
