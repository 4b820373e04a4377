# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set ::die_x1 [ord::dbu_to_microns [$die xMax]]
set ::die_y1 [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set ::core_x0 [ord::dbu_to_microns [$core xMin]]
set ::core_y0 [ord::dbu_to_microns [$core yMin]]
set ::core_x1 [ord::dbu_to_microns [$core xMax]]
set ::core_y1 [ord::dbu_to_microns [$core yMax]]
set ::halo [lindex $::env(MACRO_PLACE_HALO) 0]
global core_x0 core_y0 core_x1 core_y1 halo

# Ports in bus order
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Pins per micron
# Each layer takes one pin every two tracks.
proc pins_per_um {layers} {
  set capacity 0.0
  foreach layer $layers {
    set pitch [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getPitch]]
    set capacity [expr {$capacity + 1.0 / (2.0 * $pitch)}]
  }
  return $capacity
}

# Spread pins along an edge
# The layers share the pins by their capacity.
proc spread {names side layers lo hi} {
  global die_x1 die_y1
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set need [expr {$count / [pins_per_um $layers]}]
  if {$need > $hi - $lo} {
    utl::error FLW 921 [format "%d pins need %.1f um on the %s edge, %.1f um given" $count $need $side [expr {$hi - $lo}]]
  }
  set slots {}
  set left $count
  set share_left [pins_per_um $layers]
  foreach layer $layers {
    set share [pins_per_um [list $layer]]
    set on_layer [expr {round($left * $share / $share_left)}]
    set left [expr {$left - $on_layer}]
    set share_left [expr {$share_left - $share}]
    for {set k 0} {$k < $on_layer} {incr k} {
      lappend slots [list [expr {$lo + ($k + 0.5) * ($hi - $lo) / $on_layer}] $layer]
    }
  }
  foreach name $names slot [lsort -real -index 0 $slots] {
    lassign $slot position layer
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $die_x1 $position] }
      south { set location [list $position 0] }
      north { set location [list $position $die_y1] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  puts [format "io_place: %4d pins on the %-5s edge, %7.2f to %7.2f um, %s" $count $side $lo $hi $layers]
}

# Free stretches of an edge
proc edge_gaps {side lo hi {taken {}}} {
  global core_x0 core_y0 core_x1 core_y1 halo
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set bx0 [ord::dbu_to_microns [$box xMin]]
    set by0 [ord::dbu_to_microns [$box yMin]]
    set bx1 [ord::dbu_to_microns [$box xMax]]
    set by1 [ord::dbu_to_microns [$box yMax]]
    switch $side {
      south { if {$by0 <= $core_y0 + $halo} { lappend taken [list [expr {$bx0 - $halo}] [expr {$bx1 + $halo}]] } }
      north { if {$by1 >= $core_y1 - $halo} { lappend taken [list [expr {$bx0 - $halo}] [expr {$bx1 + $halo}]] } }
      west  { if {$bx0 <= $core_x0 + $halo} { lappend taken [list [expr {$by0 - $halo}] [expr {$by1 + $halo}]] } }
      east  { if {$bx1 >= $core_x1 - $halo} { lappend taken [list [expr {$by0 - $halo}] [expr {$by1 + $halo}]] } }
    }
  }
  set gaps {}
  set start $lo
  foreach span [lsort -real -index 0 $taken] {
    lassign $span s0 s1
    if {$s0 > $start} {
      lappend gaps [list $start [expr {min($s0, $hi)}]]
    }
    set start [expr {max($start, $s1)}]
  }
  if {$start < $hi} {
    lappend gaps [list $start $hi]
  }
  return $gaps
}

# Find the ingress span
# The initiator pins take the whole west edge, or where the ingress lies in the pass-through
# channel, the stretch between the two stages.
set init_lo $core_y0
set init_hi $core_y1
if {$::env(INGRESS_SPAN_UM) eq "auto"} {
  source [file join [file dirname [info script]] pass_stages.tcl]
  lassign $::env(PASS_CHANNEL_UM) pass_lo pass_hi
  lassign [pass_stages] stage1 stage2
  set init_hi [expr {$core_y1 - [stage_height $stage1 [expr {$pass_hi - $pass_lo}] [expr {$core_y1 - $core_y0}]]}]
  set init_lo [expr {$core_y0 + [stage_height $stage2 [expr {$pass_hi - $pass_lo}] [expr {$core_y1 - $core_y0}]]}]
}

# Place initiator pins
# Each initiator takes a quarter of the span, initiator 0 the northern one.
set height [expr {$init_hi - $init_lo}]
for {set i 0} {$i < 4} {incr i} {
  set hi [expr {$init_hi - $i * $height / 4.0}]
  spread [ports init${i}_valid init${i}_ready init${i}_data*] west {M4 M6} [expr {$hi - $height / 4.0}] $hi
}

# Place pass-through pins
# The span is sized to fit and centred in the channel. Input bit i enters the north edge
# straight above output bit i, so the two stages line up.
lassign $::env(PASS_CHANNEL_UM) pass_lo pass_hi
set pass_layers {M3 M5 M7}
set pass_width [expr {[llength [ports dma_in*]] / [pins_per_um $pass_layers] * 1.05}]
set pass_mid [expr {$core_x0 + ($pass_lo + $pass_hi) / 2.0}]
set span_lo [expr {$pass_mid - $pass_width / 2.0}]
set span_hi [expr {$pass_mid + $pass_width / 2.0}]
if {$span_lo < $core_x0 + $pass_lo || $span_hi > $core_x0 + $pass_hi} {
  utl::error FLW 922 "pass-through pins do not fit within $pass_lo to $pass_hi um"
}
spread [ports dma_in*] north $pass_layers $span_lo $span_hi
spread [ports dma_out*] south $pass_layers $span_lo $span_hi

# Place egress pins
# They take the widest free stretch of the east edge, below the descriptor banks. Where
# macros line the whole edge, the pins go on the layers above the macros' obstructions,
# spread in front of the lowest macro on the edge.
set egress [ports egr_*]
set egress_layers $::env(EGRESS_PIN_LAYERS)
set best {0 0}
foreach gap [edge_gaps east $core_y0 $core_y1] {
  if {[lindex $gap 1] - [lindex $gap 0] > [lindex $best 1] - [lindex $best 0]} {
    set best $gap
  }
}
set need [expr {[llength $egress] / [pins_per_um $egress_layers]}]
if {[lindex $best 1] - [lindex $best 0] < $need} {
  set lowest ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [ord::dbu_to_microns [$box xMax]] >= $core_x1 - $halo &&
        ($lowest eq "" || [$box yMin] < [[$lowest getBBox] yMin])} {
      set lowest $inst
    }
  }
  foreach obstruction [[$lowest getMaster] getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer in $egress_layers} {
      utl::error FLW 924 "egress pins on $layer would lie over the obstruction of [$lowest getName]"
    }
  }
  set box [$lowest getBBox]
  set best [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  puts "io_place: egress pins over [$lowest getName] on $egress_layers"
}
spread $egress east $egress_layers {*}$best

# Find the free stretches of the south edge
# The pass-through pins are kept clear of by 1 um. Where groups share stretches, the enqueue
# column is kept clear of too, since the placer keeps the control logic out of its region.
set south_taken [list [list [expr {$span_lo - 1.0}] [expr {$span_hi + 1.0}]]]
if {$::env(SOUTH_PIN_RULE) eq "shared"} {
  set column_hi $core_x1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set column_hi [expr {min($column_hi, [ord::dbu_to_microns [[$inst getBBox] xMin]] - $halo)}]
    }
  }
  lappend south_taken [list [expr {$core_x0 + $pass_hi}] $column_hi]
}
global south_gaps
set south_gaps [edge_gaps south $core_x0 $core_x1 $south_taken]

# Place a group on the south edge
# It takes the westmost free stretch that holds it with room, the whole stretch or, where
# groups share stretches, twice the span it needs.
proc place_south {names} {
  global south_gaps
  foreach gap $south_gaps {
    lassign $gap lo hi
    if {($hi - $lo) * [pins_per_um {M5 M7}] <= 1.5 * [llength $names]} {
      continue
    }
    set index [lsearch -exact $south_gaps $gap]
    if {$::env(SOUTH_PIN_RULE) eq "shared"} {
      set end [expr {min($hi, $lo + max(2.0, 2.0 * [llength $names] / [pins_per_um {M5 M7}]))}]
      spread $names south {M5 M7} $lo $end
      set south_gaps [lreplace $south_gaps $index $index [list [expr {$end + 1.0}] $hi]]
    } else {
      spread $names south {M5 M7} $lo $hi
      set south_gaps [lreplace $south_gaps $index $index]
    }
    return
  }
  utl::error FLW 925 "no free stretch of the south edge holds [llength $names] pins"
}

# Place control and scan pins
place_south [ports hclk hresetn ahb_* tck trst_n tms tdi tdo rst_n]
place_south [ports scan_*]

# Place the clock pin
# It takes the free stretch nearest the middle of the south edge.
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set nearest [lindex $south_gaps 0]
foreach gap $south_gaps {
  set centre [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]
  set best_centre [expr {([lindex $nearest 0] + [lindex $nearest 1]) / 2.0}]
  if {abs($centre - $middle) < abs($best_centre - $middle)} {
    set nearest $gap
  }
}
set centre [expr {([lindex $nearest 0] + [lindex $nearest 1]) / 2.0}]
spread clk south {M5 M7} [expr {$centre - 1.0}] [expr {$centre + 1.0}]

# Check every pin placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
  }
}
puts "io_place: [llength [$block getBTerms]] ports, $unplaced without a pin"
if {$unplaced > 0} {
  utl::error FLW 923 "$unplaced ports have no pin"
}
