# Spare cell groups
#
# Run after the taps and the grid, before global placement. Each group is a row of cells side
# by side, inputs on one tie-low net of its own, outputs open. Groups stand on a staggered grid
# over the standard-cell area, which is found by query: the core less every macro and its halo.
# A grid point that falls in a macro's halo moves to the nearest free place within half a pitch,
# or is dropped. The cells are fixed and marked do-not-touch, so placement, repair and the clock
# tree neither move, resize nor remove them, and the flop's clock is tied low: it is off the
# clock tree until an ECO connects it.

set ::block [ord::get_db_block]
set db [ord::get_db]
set ::site_dbu [[lindex [$::block getRows] 0] getSpacing]

set cells $::env(SPARE_CELLS)
set ::pitch [ord::microns_to_dbu $::env(SPARE_PITCH_UM)]
set clearance [ord::microns_to_dbu $::env(SPARE_MACRO_CLEARANCE_UM)]
set tie_cell $::env(SPARE_TIE_CELL)

# Masters and the group's width
set ::masters {}
set ::group_width 0
foreach {kind name} [concat tie $tie_cell $cells] {
  set master [$db findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 941 "spares: no cell $name"
  }
  lappend ::masters $kind $master
  incr ::group_width [$master getWidth]
}
set ::row_height [[lindex [dict values $::masters] 0] getHeight]

# Blocked areas: macros with their clearance, and every instance placed so far
set core [$::block getCoreArea]
set ::macro_boxes {}
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Rows by their lower edge
set ::rows [dict create]
foreach row [$::block getRows] {
  set box [$row getBBox]
  dict lappend ::rows [$box yMin] $row
}
set ::row_ys [lsort -integer [dict keys $::rows]]

# Cells already placed, by row (the taps)
set ::row_cells [dict create]
foreach inst [$::block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach row_y $::row_ys {
      if {$row_y < [$box yMax] && $row_y + $::row_height > [$box yMin]} {
        dict lappend ::row_cells $row_y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Find a free run for the group near a point
# Rows are tried outward from the point's row, and in each row sites outward from its x.
proc free_spot {x y} {
  set limit [expr {$::pitch / 2}]
  set best {}
  set best_cost {}
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $limit} {
      continue
    }
    set taken {}
    if {[dict exists $::row_cells $row_y]} {
      set taken [dict get $::row_cells $row_y]
    }
    foreach row [dict get $::rows $row_y] {
      set box [$row getBBox]
      set origin [$box xMin]
      for {set step 0} {$step * $::site_dbu <= $limit} {incr step} {
        foreach sign {1 -1} {
          set x0 [expr {$origin + (($x - $origin) / $::site_dbu + $sign * $step) * $::site_dbu}]
          set x1 [expr {$x0 + $::group_width}]
          if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
            continue
          }
          set cost [expr {$dy + $step * $::site_dbu}]
          if {$best_cost ne "" && $cost >= $best_cost} {
            continue
          }
          set y1 [expr {$row_y + $::row_height}]
          if {[overlaps $x0 $row_y $x1 $y1 $::macro_boxes] || [overlaps $x0 $row_y $x1 $y1 $taken]} {
            continue
          }
          set best [list $row $x0]
          set best_cost $cost
          break
        }
        if {$best ne "" && $step * $::site_dbu > $best_cost} {
          break
        }
      }
    }
  }
  return $best
}

# Place one group
proc make_group {index row x} {
  set name [format "spare_g%02d" $index]
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set tie_net [odb::dbNet_create $::block "${name}_tie_net"]
  set x0 $x
  set count 0
  foreach {kind master} $::masters {
    set inst [odb::dbInst_create $::block $master "${name}_$kind"]
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set x [expr {$x + [$master getWidth]}]
    incr count
  }
  $tie_net setDoNotTouch 1
  dict lappend ::row_cells $y [list $x0 $y $x [expr {$y + $::row_height}]]
  return $count
}

# Staggered grid over the core
set cx0 [$core xMin]
set cy0 [$core yMin]
set cx1 [$core xMax]
set cy1 [$core yMax]
set columns [expr {int(ceil(double($cx1 - $cx0) / $::pitch))}]
set lines [expr {int(ceil(double($cy1 - $cy0) / $::pitch))}]
set index 0
set dropped 0
set cell_count 0
for {set j 0} {$j < $lines} {incr j} {
  set y [expr {$cy0 + ($j + 0.5) * ($cy1 - $cy0) / $lines}]
  set shift [expr {($j % 2) ? 0.25 : -0.25}]
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$cx0 + ($i + 0.5 + $shift) * ($cx1 - $cx0) / $columns}]
    set x [expr {int(max($cx0, min($cx1 - $::group_width, $x - $::group_width / 2)))}]
    set y_int [expr {int($y)}]
    set spot [free_spot $x $y_int]
    if {$spot eq ""} {
      incr dropped
      continue
    }
    incr cell_count [make_group $index {*}$spot]
    incr index
  }
}

global_connect

# Report
set group_area [expr {[ord::dbu_to_microns $::group_width] * [ord::dbu_to_microns $::row_height]}]
set cell_area 0.0
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_g* [$inst getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set names {}
foreach {kind master} $::masters {
  lappend names [$master getName]
}
puts [format "spares: %d groups of %d cells (%s), %.3f x %.3f um each, %.2f um2 in all" \
  $index [llength $names] [join $names " "] \
  [ord::dbu_to_microns $::group_width] [ord::dbu_to_microns $::row_height] [expr {$index * $group_area}]]
puts [format "spares: pitch %.1f um on %d x %d points, %d in macro clearance dropped" \
  [ord::dbu_to_microns $::pitch] $columns $lines $dropped]
puts [format "spares: %.2f%% of the %.1f um2 of other cells at the floorplan" \
  [expr {100.0 * $index * $group_area / $cell_area}] $cell_area]

# Distance from the free area to the nearest group
# Points every 2 um outside the macros' clearance stand for the logic cells still to be placed.
set groups {}
foreach inst [$::block getInsts] {
  if {[string match spare_g*_tie [$inst getName]]} {
    set box [$inst getBBox]
    lappend groups [list [expr {[$box xMin] + $::group_width / 2}] [$box yMin]]
  }
}
set step [ord::microns_to_dbu 2.0]
set worst 0
set free_points 0
for {set y [expr {$cy0 + $step / 2}]} {$y < $cy1} {incr y $step} {
  for {set x [expr {$cx0 + $step / 2}]} {$x < $cx1} {incr x $step} {
    if {[overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $::macro_boxes]} {
      continue
    }
    incr free_points
    set nearest {}
    foreach group $groups {
      lassign $group gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
    }
  }
}
puts [format "spares: free area %.0f um2, farthest point %.1f um from a group (Manhattan)" \
  [expr {$free_points * 4.0}] [ord::dbu_to_microns $worst]]
