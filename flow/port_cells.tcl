# Port cells after global placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set row [ord::microns_to_dbu 0.27]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc move {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# Move the pass-through's port buffers and output inverters to their bits
# Global placement keeps these non-members out of the stage regions and piles them on the
# region edges, so each output bit crossed its region twice and the channel overflowed there.
# Placed at their pins and flops, they leave one wire a bit at every height of a stage.
set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]

  # Place the input buffer under its pin
  if {[string match dma_in* $name]} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        move $inst [pin_x $bterm] [expr {$core_y1 - $row}]
        incr inputs
      }
    }
  }

  # Place the output buffer over its pin and the inverter on its flop
  if {[string match dma_out* $name]} {
    set buffer [driver_of $net]
    if {$buffer eq "" || ![is_buffer $buffer]} {
      continue
    }
    move $buffer [pin_x $bterm] $core_y0
    incr outputs
    set inverter [driver_of [input_net $buffer]]
    if {$inverter ne "" && [is_buffer $inverter]} {
      set flop [driver_of [input_net $inverter]]
      if {$flop ne ""} {
        lassign [$flop getLocation] x y
        move $inverter [expr {$x + [[$flop getMaster] getWidth] / 2}] $y
      }
    }
  }
}
puts "port_cells: $inputs input and $outputs output buffers of the pass-through placed at their pins"

# Move other port buffers to their pins
# Each buffer of a port that PORT_BUFFERS_AT_PINS names goes to the core's nearest point to
# its pin, and detailed placement spreads them from there.
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set matched 0
  foreach pattern $::env(PORT_BUFFERS_AT_PINS) {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched || $net eq "NULL"} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $core_x0), $core_x1 - $row)}]
  set y [expr {min(max([$box yMin], $core_y0), $core_y1 - $row)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      $inst setLocation $x [expr {$core_y0 + ($y - $core_y0) / $row * $row}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "port_cells: $moved other port buffers placed at their pins"

# Give every constant output port a tie cell of its own
# Global placement takes out the buffers between the reserved egress bits and their one tie,
# which leaves a single net over a hundred pins of the east edge that the router cannot clear.
set split 0
foreach net [$block getNets] {
  set ports [$net getBTerms]
  set tie [driver_of $net]
  if {[llength $ports] < 2 || $tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    continue
  }
  set master [$tie getMaster]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  set kept [lsearch -exact [lmap port $ports {$port getName}] [$net getName]]
  foreach port [lreplace $ports [expr {max($kept, 0)}] [expr {max($kept, 0)}]] {
    set name [$port getName]
    $port disconnect
    set port_net [odb::dbNet_create $block $name]
    set port_tie [odb::dbInst_create $block $master tie_[string map {[ _ ] {}} $name]]
    [$port_tie findITerm $output] connect $port_net
    $port connect $port_net
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], $core_x0), $core_x1 - [$master getWidth])}]
    set y [expr {min(max([$box yMin], $core_y0), $core_y1 - [$master getHeight])}]
    $port_tie setLocation $x $y
    $port_tie setPlacementStatus PLACED
    incr split
  }
}
global_connect
puts "port_cells: $split constant outputs given ties of their own"
