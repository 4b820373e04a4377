# Macro placement

# Hook scripts are sourced inside a procedure, so what the arrangements share is global.
global core_x0 core_y0 core_x1 core_y1 halo channel_min channel desc link ctx_enq ctx_deq
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set channel_min $::env(MACRO_CHANNEL_MIN_UM)

# Find macros by master
proc find_macros {master_name {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Keep M5 tracks off the pins
# The context tables' supply pins run on M4 only 24 nm inside their signal pins. Where an M5
# track crossed the signal pins, the router dropped vias onto them and broke the spacing to the
# supply pins, so a bank is moved west until the nearest M5 track passes 12 nm outside its pins.
proc clear_pin_edge {x width orient} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
  set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  if {$orient eq "MY"} {
    set gap [expr {fmod($pitch - fmod($x + $width - $origin, $pitch), $pitch)}]
  } else {
    set gap [expr {fmod($x - $origin, $pitch)}]
  }
  set shift [expr {fmod(($orient eq "MY" ? 0.012 - $gap : $gap - 0.012) + $pitch, $pitch)}]
  return [expr {round(($x - $shift) * 1000) / 1000.0}]
}

# Place and fix one macro
# The corner snaps down to whole sites and to the M4 track pitch, so the pins on the
# macro's edge sit on tracks. A bank that abuts its neighbour's back is not snapped in x,
# because a gap of a fraction of a site between two obstructions breaks the spacing rules.
proc place {inst x y orient {snap 1}} {
  global core_x0
  if {$snap} {
    set x [expr {$core_x0 + floor(($x - $core_x0) / 0.054 + 1e-6) * 0.054}]
    set x [clear_pin_edge $x [macro_width $inst] $orient]
  }
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro_place: %-28s %-3s at %7.2f %7.2f to %7.2f %7.2f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  return $x
}

set desc [find_macros fakeram_256x128]
set link [find_macros fakeram7_256x32]
set ctx_enq [find_macros fakeregfile_128x64 *enq*]
set ctx_deq [find_macros fakeregfile_128x64 *deq*]
if {[llength $desc] != 4 || [llength $link] != 4 || [llength $ctx_enq] != 2 || [llength $ctx_deq] != 2} {
  utl::error FLW 911 "expected 4 descriptor, 4 link and 2+2 context macros"
}

# Place descriptor banks
# In both arrangements they stand on the north edge in two facing pairs, backs abutted in
# the middle and the east bank flush with the core edge.
# MY turns the pins east, R0 leaves them west.
# Channels are 0.8 um over the minimum. At 0.5 um, the pins of u_desc1 lay 0.10 um inside a
# 0.57 um global-route cell that was otherwise under the bank, and that cell overflowed.
set channel [expr {$channel_min + 0.8}]
set y [expr {$core_y1 - [macro_height [lindex $desc 0]]}]
set x $core_x1
set snap 1
foreach inst [lreverse $desc] orient {R0 MY R0 MY} {
  set x [place $inst [expr {$x - [macro_width $inst]}] $y $orient $snap]
  set snap [expr {$orient eq "R0"}]
  if {$orient eq "R0"} {
    set x [expr {$x - $channel}]
  }
}


# Rows arrangement
proc arrange_rows {} {
  global core_x0 core_y0 core_x1 core_y1 halo channel channel_min desc link ctx_enq ctx_deq
  # Place the south row
  # Link banks and dequeue contexts stand round the chase logic. From the east edge: link
  # bank 3 flush with the edge facing dequeue context 1, link bank 2 facing link bank 1, and
  # link bank 0 facing dequeue context 0, the pairs back to back. Both context tables turn
  # their pins east, and the east one stands a channel nearer the chase logic than at the edge.
  set south [list [lindex $link 3] [lindex $ctx_deq 1] [lindex $link 2] [lindex $link 1] \
    [lindex $link 0] [lindex $ctx_deq 0]]
  set x $core_x1
  set snap 1
  foreach inst $south orient {R0 MY R0 MY R0 MY} {
    set x [place $inst [expr {$x - [macro_width $inst]}] $core_y0 $orient $snap]
    set snap [expr {$orient eq "R0"}]
    if {$orient eq "R0"} {
      set x [expr {$x - $channel}]
    }
  }
  set south_west $x

  # Stack the enqueue contexts
  # They stand at the south end of the enqueue column, on its west side, pins facing east.
  # Standing against the pass-through channel, they leave the rows between dequeue context 0
  # and the descriptor banks open, so the column's wires to the macro field can leave it on
  # every layer.
  set x [expr {$core_x0 + [lindex $::env(PASS_CHANNEL_UM) 1] + $halo}]
  set y $core_y0
  foreach inst $ctx_enq {
    place $inst $x $y MY
    set y [expr {$y + [macro_height $inst]}]
  }

  # Check the column's rows
  set gap [expr {$south_west - $x - [macro_width [lindex $ctx_enq 0]] - 2 * $halo}]
  puts [format "macro_place: rows of %.2f um between enqueue and dequeue contexts" $gap]
  if {$gap < $channel_min - 2 * $halo} {
    utl::error FLW 912 [format "rows of %.2f um between the contexts, under %.2f um" $gap [expr {$channel_min - 2 * $halo}]]
  }
}

# Courts arrangement
# Each link bank stands under a descriptor bank, halo against halo, its pins facing the lower
# part of a court: link banks 0 and 1 face court A, 2 and 3 court B, 1 and 2 back to back
# and 3 flush with the east edge. Dequeue context 0 stands under the west half of descriptor
# bank 0, facing west into the enqueue column. The enqueue contexts and dequeue context 1
# are stacked at the south end of the column against the pass-through channel, facing east,
# so that the scheduler's pick addresses both dequeue contexts across the column.
proc arrange_courts {} {
  global core_x0 core_y0 core_x1 core_y1 halo channel_min desc link ctx_enq ctx_deq
  set bank_x {}
  foreach inst $desc {
    lappend bank_x [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
  lassign $bank_x d0_x0 d0_x1 d1_x0 d1_x1 d2_x0 d2_x1 d3_x0 d3_x1
  set width [macro_width [lindex $link 0]]

  # Place the link banks
  place [lindex $link 3] [expr {$core_x1 - $width}] $core_y0 R0
  set x [place [lindex $link 2] $d2_x0 $core_y0 MY]
  place [lindex $link 1] [expr {$x - $width}] $core_y0 R0 0
  set x [place [lindex $link 0] [expr {$d0_x1 - $width}] $core_y0 MY]

  # Place dequeue context 0
  place [lindex $ctx_deq 0] [expr {$x - [macro_width [lindex $ctx_deq 0]]}] $core_y0 R0 0

  # Stack the enqueue contexts and dequeue context 1
  set x [expr {$core_x0 + [lindex $::env(PASS_CHANNEL_UM) 1] + $halo}]
  set y $core_y0
  foreach inst [concat $ctx_enq [list [lindex $ctx_deq 1]]] {
    place $inst $x $y MY
    set y [expr {$y + [macro_height $inst]}]
  }
  if {$y + $halo > $core_y1} {
    utl::error FLW 914 "the context stack does not fit the core's height"
  }

  # Check the column's rows
  # Rows between the stack and the macros east of it must take tap cells.
  set gap [expr {$d0_x0 - $x - [macro_width [lindex $ctx_enq 0]] - 2 * $halo}]
  puts [format "macro_place: rows of %.2f um east of the context stack" $gap]
  if {$gap < $channel_min - 2 * $halo} {
    utl::error FLW 913 [format "rows of %.2f um east of the context stack, under %.2f um" $gap [expr {$channel_min - 2 * $halo}]]
  }
}

switch $::env(MACRO_ARRANGEMENT) {
  rows { arrange_rows }
  courts { arrange_courts }
  default { utl::error FLW 915 "no macro arrangement $::env(MACRO_ARRANGEMENT)" }
}
