# Clock tree around the clock gates

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Walk a clock net down to its sinks
# Returns the buffers passed, the sinks with their depth in buffers, and the gates met.
proc walk {net depth} {
  set buffers {}
  set sinks {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } elseif {[is_buffer $inst]} {
      lappend buffers $inst
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lassign [walk $below [expr {$depth + 1}]] more_buffers more_sinks more_gates
        lappend buffers {*}$more_buffers
        lappend sinks {*}$more_sinks
        lappend gates {*}$more_gates
      }
    } else {
      lappend sinks [list $inst $depth]
    }
  }
  return [list $buffers $sinks $gates]
}

# Trunk of clk down to the registers and the gates
set root [$block findNet clk]
lassign [walk $root 0] trunk_buffers trunk_sinks gates
set trunk_depth 0
foreach sink $trunk_sinks {
  set trunk_depth [expr {max($trunk_depth, [lindex $sink 1])}]
}
puts [format "clock_gates: clk trunk, %d buffers, %d sinks on the free clock, %d clock gates, up to %d buffers deep" \
  [llength $trunk_buffers] [llength $trunk_sinks] [llength $gates] $trunk_depth]

# Subtree below each gate
set table [open $::env(CLOCK_TABLE) w]
puts $table "gate\tsinks\tbuffers\tdepth\tcentre_distance_um\tfarthest_um"
set below_buffers 0
set below_sinks 0
set far_gates 0
set distances {}
foreach gate $gates {
  set net [output_net $gate]
  if {$net eq "NULL"} {
    continue
  }
  lassign [walk $net 0] buffers sinks inner_gates
  if {[llength $inner_gates] > 0} {
    puts "clock_gates: FAIL [$gate getName] drives another clock gate"
    exit 1
  }
  lassign [centre $gate] gate_x gate_y
  set sum_x 0.0
  set sum_y 0.0
  set depth 0
  set farthest 0.0
  foreach sink $sinks {
    lassign [centre [lindex $sink 0]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set depth [expr {max($depth, [lindex $sink 1])}]
    set farthest [expr {max($farthest, (abs($x - $gate_x) + abs($y - $gate_y)) / $dbu)}]
  }
  set count [llength $sinks]
  set distance [expr {$count > 0 ? (abs($sum_x / $count - $gate_x) + abs($sum_y / $count - $gate_y)) / $dbu : 0.0}]
  lappend distances $distance
  if {$distance > 20.0} {
    incr far_gates
  }
  incr below_buffers [llength $buffers]
  incr below_sinks $count
  puts $table [format "%s\t%d\t%d\t%d\t%.1f\t%.1f" [$gate getName] $count [llength $buffers] $depth $distance $farthest]
  foreach buffer $buffers {
    puts $table [format "buffer\t%s\t%s" [$buffer getName] [$gate getName]]
  }
}
close $table

set distances [lsort -real $distances]
set median [lindex $distances [expr {[llength $distances] / 2}]]
puts [format "clock_gates: %d sinks and %d buffers below %d gates, %.1f sinks a gate" \
  $below_sinks $below_buffers [llength $gates] [expr {double($below_sinks) / max(1, [llength $gates])}]]
puts [format "clock_gates: gate to the centre of its sinks, median %.1f um, largest %.1f um, %d gates beyond 20 um" \
  $median [lindex $distances end] $far_gates]
puts "clock_gates: table in $::env(CLOCK_TABLE)"
