# Soft placement regions

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set ::halo [lindex $::env(MACRO_PLACE_HALO) 0]
set ::fill_max $::env(REGION_FILL_MAX)
global fill_max halo
source [file join [file dirname [info script]] pass_stages.tcl]

# Make a soft region
# Members must stay inside; other cells may enter, so clock and repair buffers still fit.
proc make_region {name insts free x0 y0 x1 y1} {
  global fill_max
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set fill [expr {[area_of $insts] / $free}]
  puts [format "regions: %-14s %5d cells %8.1f um2 in %6.1f %6.1f %6.1f %6.1f, fill %.2f" \
    $name [llength $insts] [area_of $insts] $x0 $y0 $x1 $y1 $fill]
  if {$fill > $fill_max} {
    utl::error FLW 931 "region $name is filled to [format %.2f $fill], over $fill_max"
  }
}

# Find the pass-through stages
lassign [pass_stages] stage1 stage2

# Size the stage regions
# Both lie in the pass-through channel, stage 1 at its north end.
lassign $::env(PASS_CHANNEL_UM) pass_lo pass_hi
set x0 [expr {$core_x0 + $pass_lo}]
set x1 [expr {$core_x0 + $pass_hi}]
foreach name {pass_stage1 pass_stage2} insts [list $stage1 $stage2] {
  set height [stage_height $insts [expr {$x1 - $x0}] [expr {$core_y1 - $core_y0}]]
  if {$name eq "pass_stage1"} {
    make_region $name $insts [expr {($x1 - $x0) * $height}] $x0 [expr {$core_y1 - $height}] $x1 $core_y1
    set ingress_y1 [expr {$core_y1 - $height}]
  } else {
    make_region $name $insts [expr {($x1 - $x0) * $height}] $x0 $core_y0 $x1 [expr {$core_y0 + $height}]
    set ingress_y0 [expr {$core_y0 + $height}]
  }
}

# Place the ingress between the stages
# Where the ingress takes the channel, its cells fill the stretch between the two stages,
# which keeps the arbiter out of the courts beyond the enqueue column's region.
if {$::env(INGRESS_REGION_FILL) > 0} {
  set ingress {}
  foreach inst [$block getInsts] {
    if {[string match u_ingress.* [$inst getName]]} {
      lappend ingress $inst
    }
  }
  set free [expr {($x1 - $x0) * ($ingress_y1 - $ingress_y0)}]
  make_region ingress $ingress $free $x0 $ingress_y0 $x1 $ingress_y1
  if {[area_of $ingress] / $free > $::env(INGRESS_REGION_FILL)} {
    utl::error FLW 932 "the ingress fills the channel between the stages over $::env(INGRESS_REGION_FILL)"
  }
}

# Collect the enqueue column
if {[llength $::env(ENQUEUE_COLUMN_CELLS)] == 0} {
  puts "regions: the outline has no enqueue column region"
  return
}
set column {}
foreach inst [$block getInsts] {
  foreach pattern $::env(ENQUEUE_COLUMN_CELLS) {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend column $inst
      break
    }
  }
}

# Take in the column's glue
# A flattened cell whose neighbours are mostly column cells or enqueue context tables joins
# the column, because the region would otherwise pile it on its west edge by the channel.
set inside [dict create]
foreach inst $column {
  dict set inside [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_ctx_enq* [$inst getName]]} {
    dict set inside [$inst getName] 1
  }
}
for {set round 0} {$round < 2} {incr round} {
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_* $name] || [dict exists $inside $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    set near 0
    set total 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          incr total
          if {[dict exists $inside [[$other getInst] getName]]} {
            incr near
          }
        }
      }
    }
    if {$total > 0 && 2 * $near > $total} {
      lappend column $inst
      dict set inside $name 1
      incr joined
    }
  }
  puts "regions: round $round took $joined flattened cells into the enqueue column"
}

# Free area of a box
proc free_area {x0 y0 x1 y1} {
  global halo
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {min($x1, [ord::dbu_to_microns [$box xMax]] + $halo) - max($x0, [ord::dbu_to_microns [$box xMin]] - $halo)}]
    set dy [expr {min($y1, [ord::dbu_to_microns [$box yMax]] + $halo) - max($y0, [ord::dbu_to_microns [$box yMin]] - $halo)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area - $dx * $dy}]
    }
  }
  return $area
}

# Size the enqueue column
# It grows from the south edge, between the channel and the descriptor banks.
set west [expr {$core_x0 + $pass_hi}]
set east $core_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set east [expr {min($east, [ord::dbu_to_microns [[$inst getBBox] xMin]] - $halo)}]
  }
}
if {[llength $column] > 0} {
  set need [expr {[area_of $column] / $::env(COLUMN_REGION_FILL)}]
  set top $core_y0
  while {$top < $core_y1 && [free_area $west $core_y0 $east $top] < $need} {
    set top [expr {min($core_y1, $top + 2.16)}]
  }
  set free [free_area $west $core_y0 $east $top]
  make_region enqueue_column $column $free $west $core_y0 $east $top
} else {
  puts "regions: no cells match $::env(ENQUEUE_COLUMN_CELLS), enqueue column left out"
}
