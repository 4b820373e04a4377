# Floorplan and scan check

set failures 0
proc judge {ok item figure} {
  puts [format "floorplan_check: %-4s %-34s %s" [expr {$ok ? "ok" : "FAIL"}] $item $figure]
  if {!$ok} {
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Read the placed design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
puts "floorplan_check: $::env(CHECK_DEF)"
set block [ord::get_db_block]
set die [$block getDieArea]

# Find the core
# A DEF holds no core outline, and the rows stop short of an edge that macros line, so the
# core is the die less the flow's margin.
set margin [ord::microns_to_dbu $::env(CORE_MARGIN_UM)]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Check the flow's settings
set layers [lmap layer [[ord::get_db_tech] getLayers] {
  expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set lowest [lsearch $layers $::env(MIN_ROUTING_LAYER)]
set highest [lsearch $layers $::env(MAX_ROUTING_LAYER)]
judge [expr {$lowest >= 0 && $highest >= $lowest && $highest <= [lsearch $layers M7]}] \
  "signal layers within M1 to M7" "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
judge [expr {$halo >= 1.5 && $halo <= 2.5 && $halo_x >= 1.5 && $halo_y >= 1.5}] \
  "macro halo about 2 um" "place $::env(MACRO_PLACE_HALO), rows $halo_x $halo_y"
judge [expr {$::env(REGION_FILL_MAX) <= 0.65}] "region fill limit at most 0.65" $::env(REGION_FILL_MAX)
judge [expr {$::env(SCAN_CHAINS) == 16 && $::env(SCAN_BALANCE_MAX) <= 10}] \
  "16 chains within 10 flops" "$::env(SCAN_CHAINS) chains, $::env(SCAN_BALANCE_MAX) flops"

# Sort macros and cells
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check the outline's utilisation
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $::env(UTILISATION_RULE) util_lo util_hi
judge [expr {$utilisation >= $util_lo && $utilisation <= $util_hi}] "utilisation $util_lo% to $util_hi%" \
  [format "%.1f%% of %.0f um2" $utilisation $core_area]
judge [expr {abs([$core dx] / double([$core dy]) - 1.2) <= 0.01}] "outline 1.2 to 1" \
  [format "%.2f x %.2f um" [um [$core dx]] [um [$core dy]]]

# Check macro orientation and keep-outs
set turned 0
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    puts "floorplan_check: [$inst getName] is [$inst getOrient]"
    incr turned
  }
}
judge [expr {$turned == 0}] "macros R0 or MY" "[llength $macros] macros, $turned turned"

proc near_macro {x0 y0 x1 y1} {
  global macros halo_x halo_y
  foreach inst $macros {
    set box [$inst getBBox]
    if {$x0 < [um [$box xMax]] + $halo_x && $x1 > [um [$box xMin]] - $halo_x &&
        $y0 < [um [$box yMax]] + $halo_y && $y1 > [um [$box yMin]] - $halo_y} {
      return 1
    }
  }
  return 0
}

# Check the rows
# None may lie inside a keep-out, and none beside a macro may be shorter than 14 um.
set short 0
set inside 0
set shortest 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {[near_macro [expr {$x0 + 0.01}] [expr {$y0 + 0.01}] [expr {$x1 - 0.01}] [expr {$y1 - 0.01}]]} {
    incr inside
  }
  if {[near_macro [expr {$x0 - 0.1}] $y0 [expr {$x1 + 0.1}] $y1]} {
    set shortest [expr {min($shortest, $x1 - $x0)}]
    if {$x1 - $x0 < 14.0} {
      incr short
    }
  }
}
judge [expr {$inside == 0}] "no rows in macro keep-outs" "$inside rows"
judge [expr {$short == 0}] "rows beside macros 14 um or more" [format "%d short, shortest %.2f um" $short $shortest]

# Check cells in keep-outs
# Cells are judged once they are legal; before that the rows stand for them.
set legal 1
set in_keepout 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    set legal 0
    break
  }
  if {[near_macro [expr {[um [$box xMin]] + 0.01}] [expr {[um [$box yMin]] + 0.01}] \
         [expr {[um [$box xMax]] - 0.01}] [expr {[um [$box yMax]] - 0.01}]]} {
    incr in_keepout
  }
}
if {$legal} {
  judge [expr {$in_keepout == 0}] "no cells in macro keep-outs" "$in_keepout cells"
} else {
  puts "floorplan_check: cells are not legalised yet, keep-outs judged by rows only"
}

# Check region fill
foreach region [$block getRegions] {
  set free 0.0
  foreach box [$region getBoundaries] {
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      set dx [expr {min([$box xMax], [$rbox xMax]) - max([$box xMin], [$rbox xMin])}]
      set dy [expr {min([$box yMax], [$rbox yMax]) - max([$box yMin], [$rbox yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free + [um $dx] * [um $dy]}]
      }
    }
  }
  set area 0.0
  set count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr count
    }
  }
  set fill [expr {$free > 0 ? $area / $free : 1e9}]
  judge [expr {$fill <= 0.65}] "region [$region getName] fill" [format "%.2f, %d cells, %.0f of %.0f um2" $fill $count $area $free]
}

# Check pin sides and layers
proc side_of {bpin} {
  global die
  set box [$bpin getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set desc_bottom [um [$core yMax]]
foreach inst $macros {
  if {[um [[$inst getBBox] yMax]] >= [um [$core yMax]] - $halo_y} {
    set desc_bottom [expr {min($desc_bottom, [um [[$inst getBBox] yMin]])}]
  }
}
lassign $::env(PASS_CHANNEL_UM) pass_lo pass_hi
set pass_lo [expr {[um [$core xMin]] + $pass_lo}]
set pass_hi [expr {[um [$core xMin]] + $pass_hi}]
set rules [list \
  {init*}   west  {M4 M6}    {} \
  {egr_*}   east  $::env(EGRESS_PIN_LAYERS) [list y_below $desc_bottom] \
  {dma_in*} north {M3 M5 M7} [list x_within $pass_lo $pass_hi] \
  {dma_out*} south {M3 M5 M7} [list x_within $pass_lo $pass_hi] \
  {ahb_* hclk hresetn} south {M5 M7} {} \
  {tck trst_n tms tdi tdo} south {M5 M7} {} \
  {scan_* clk rst_n} south {M5 M7} {}]
foreach {patterns side layers span} $rules {
  set count 0
  set wrong 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      incr wrong
      continue
    }
    set bpin [lindex $bpins 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set pin_box [$bpin getBBox]
    set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set ok [expr {[side_of $bpin] eq $side && $layer in $layers}]
    if {[lindex $span 0] eq "y_below" && $y > [lindex $span 1]} {
      set ok 0
    }
    if {[lindex $span 0] eq "x_within" && ($x < [lindex $span 1] || $x > [lindex $span 2])} {
      set ok 0
    }
    if {!$ok} {
      incr wrong
      if {$wrong <= 3} {
        puts "floorplan_check: pin $name on [side_of $bpin] $layer at [format %.2f,%.2f $x $y]"
      }
    }
  }
  judge [expr {$count > 0 && $wrong == 0}] "pins $patterns" "$count on $side $layers, $wrong wrong"
}

# Trace the chains
# A link is a scan input or a lockup latch, reached through at most three buffers.
proc shift_load {net} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set cell [[[$iterm getInst] getMaster] getName]
    if {![$iterm isOutputSignal] && ($pin eq "SI" || ($pin eq "D" && [regexp {^D[LH]L} $cell]))} {
      return $iterm
    }
  }
  return ""
}

proc reaches_chain {net depth} {
  if {[shift_load $net] ne ""} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_chain $out [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc next_link {net} {
  set link [shift_load $net]
  if {$link ne ""} {
    return $link
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_chain $out 2]} {
        return $iterm
      }
    }
  }
  return ""
}
set lengths {}
set chained 0
for {set i 0} {$i < $::env(SCAN_CHAINS)} {incr i} {
  set bterm [$block findBTerm "scan_in\[$i\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops 0
  set end ""
  for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
    foreach out [$net getBTerms] {
      if {[string match scan_out* [$out getName]]} {
        set end [$out getName]
      }
    }
    if {$end ne ""} {
      break
    }
    set link [next_link $net]
    if {$link eq ""} {
      break
    }
    set inst [$link getInst]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      incr flops
    }
    set output [expr {[$inst findITerm QN] ne "NULL" ? [$inst findITerm QN] : [$inst findITerm Q]}]
    if {$output eq "NULL"} {
      set output [expr {[$inst findITerm Y] ne "NULL" ? [$inst findITerm Y] : "NULL"}]
    }
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  }
  if {$end ne "scan_out\[$i\]"} {
    puts "floorplan_check: chain $i from scan_in\[$i\] ends at '$end' after $flops flops"
    lappend lengths -1
  } else {
    lappend lengths $flops
  }
  incr chained $flops
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
judge [expr {[lsearch $lengths -1] < 0 && $spread <= $::env(SCAN_BALANCE_MAX)}] \
  "$::env(SCAN_CHAINS) chains balanced within $::env(SCAN_BALANCE_MAX)" \
  "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
judge [expr {$chained == $scan_flops}] "every scan flop on a chain" "$chained of $scan_flops"

if {$failures > 0} {
  puts "floorplan_check: $failures checks failed"
  exit 1
}
puts "floorplan_check: all checks passed"
