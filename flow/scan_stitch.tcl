# Scan chain stitching

source [file join [file dirname [info script]] clock_trace.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Shorten a run of flops
# Stretches are reversed where that saves wire (2-opt within a window of 24).
proc untangle {run} {
  set count [llength $run]
  for {set pass 0} {$pass < 2} {incr pass} {
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lrange [lindex $run $i] 3 4] ax ay
      lassign [lrange [lindex $run $i+1] 3 4] bx by
      for {set j [expr {$i + 2}]} {$j < min($count - 1, $i + 24)} {incr j} {
        lassign [lrange [lindex $run $j] 3 4] cx cy
        lassign [lrange [lindex $run $j+1] 3 4] dx dy
        set now [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)}]
        set swapped [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)}]
        if {$swapped < $now} {
          set run [concat [lrange $run 0 $i] [lreverse [lrange $run $i+1 $j]] [lrange $run $j+1 end]]
          lassign [lrange [lindex $run $i+1] 3 4] bx by
        }
      }
    }
  }
  return $run
}

# Flop capturing another clock
# The check looks back through up to four levels of gates.
proc captures_other_clock {inst clock} {
  set nets [list [[$inst findITerm D] getNet]]
  set seen 0
  for {set depth 0} {$depth < 4 && [llength $nets] > 0 && $seen < 64} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr seen
        set driver [$iterm getInst]
        set driver_clock [$driver findITerm CLK]
        if {$driver_clock ne "NULL"} {
          if {[clock_root [$driver_clock getNet]] ne $clock} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Collect scan flops
set flops {}
set first_stages 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master unused edge]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  set first_stage [captures_other_clock $inst $clock]
  incr first_stages $first_stage
  lappend flops [list $inst $clock [expr {$edge eq "H" ? "rise" : "fall"}] {*}[centre $inst] $first_stage]
}
set total [llength $flops]
puts "scan_stitch: $total scan flops, $first_stages of them capture another clock's data"

# Group by clock and edge
set groups {}
foreach domain [lsort -unique [lmap flop $flops {list [lindex $flop 1] [lindex $flop 2]}]] {
  lassign $domain clock edge
  lappend groups [lsearch -all -inline -index 1 [lsearch -all -inline -index 2 $flops $edge] $clock]
}
set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]

# Snake through each group
# The order runs through horizontal bands, turning at each end. Bands about one and a
# half flop spacings high gave the shortest stitch.
set core [$block getCoreArea]
set band [expr {int(1.4 * sqrt(double([$core dx]) * [$core dy] / max($total, 1)))}]
set snakes {}
foreach members $groups {
  set keyed {}
  foreach flop $members {
    set row [expr {[lindex $flop 4] / $band}]
    set x [lindex $flop 3]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lappend snakes [untangle [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]]
}

# Merge the groups
# The smaller groups go half a chain into the main clock's order. Every chain then starts
# and ends on the main clock, which times the scan ports, and the chain that holds the
# other clocks enters and leaves them through lockup latches.
set main [lindex $snakes 0]
set split [expr {$total / $chain_count / 2}]
set ordered [concat [lrange $main 0 [expr {$split - 1}]] {*}[lrange $snakes 1 end] [lrange $main $split end]]

# Cut balanced chains
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set first [expr {$i * $total / $chain_count}]
  set last [expr {($i + 1) * $total / $chain_count - 1}]
  set chain [lrange $ordered $first $last]
  # Keep synchronisers off chain ends
  # Flops that capture another clock's data include every synchroniser's first stage,
  # so the nearest flop that captures none takes the last place.
  if {[lindex $chain end 5]} {
    for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
      if {![lindex $chain $k 5]} {
        set last [lindex $chain end]
        lset chain end [lindex $chain $k]
        lset chain $k $last
        break
      }
    }
  }
  lappend chains $chain
}

# Net of an output pin
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains
set latch_rise [$db findMaster DLLx1_ASAP7_75t_R]
set latch_fall [$db findMaster DHLx1_ASAP7_75t_R]
set latches 0
set stitch_length 0
set report {}
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$i"]
    $scan_in connect $net
  }
  set previous ""
  set position 0
  foreach flop $chain {
    lassign $flop inst clock edge x y
    # Put a lockup latch wherever the chain changes clock or edge.
    # It is clocked by the launching flop, open in that clock's second half.
    if {$previous ne "" && ([lindex $previous 1] ne $clock || [lindex $previous 2] ne $edge)} {
      set launch [lindex $previous 0]
      set master [expr {[lindex $previous 2] eq "rise" ? $latch_rise : $latch_fall}]
      set latch [odb::dbInst_create $block $master "scan_lockup_${i}_$position"]
      $latch setLocation [lindex $previous 3] [lindex $previous 4]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [output_net [$latch findITerm Q] "scan_lockup_${i}_${position}_q"]
      lappend report [list $i $position [$latch getName] [lindex $previous 1] latch]
      incr position
      incr latches
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    if {$previous ne ""} {
      incr stitch_length [expr {abs($x - [lindex $previous 3]) + abs($y - [lindex $previous 4])}]
    }
    lappend report [list $i $position [$inst getName] $clock $edge]
    incr position
    set net [output_net [$inst findITerm QN] "[$inst getName]_qn"]
    set previous $flop
  }

  # Drive scan_out
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts [format "scan_stitch: chain %2d has %4d flops" $i [llength $chain]]
}

# Connect latch supplies
global_connect

# Write the chain order
set chain_file $::env(SCAN_CHAIN_FILE)
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# chain position instance clock edge"
foreach row $report {
  puts $out [join $row " "]
}
close $out
set lengths [lmap chain $chains {llength $chain}]
puts [format "scan_stitch: %d chains of %d to %d flops, %d lockup latches, %.0f um of stitch by placement" \
  $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $latches [ord::dbu_to_microns $stitch_length]]
puts "scan_stitch: chain order in $chain_file"
