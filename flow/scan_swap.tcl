# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] clock_trace.tcl]

# Find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en == "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

# Swap clk and hclk flops
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QN|DFFASRHQN)} $cell]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk hclk} || [string match DFFASRHQN* $cell]} {
    dict incr kept "$root $cell"
    continue
  }
  set twin_name [regsub {^DFFHQN(x[0-9])_} $cell {SDFH\1_}]
  set twin_name [regsub {^DFFLQN(x[0-9])_} $twin_name {SDFL\1_}]
  set twin [$db findMaster $twin_name]
  if {$twin == "NULL"} {
    utl::error FLW 902 "no scan twin $twin_name for [$inst getName]"
  }

  # Rebuild as the scan twin
  # The flop keeps its name; swapping the master in place fails, since the pins differ.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }

  # Tie SE and SI
  # SI takes the flop's own output until the chains are stitched.
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SE] connect $scan_en
  [$inst findITerm SI] connect $output
  incr swapped
}

# Read the constraints again
# Rebuilt flops lose the exceptions that named them or their pins.
read_sdc $::env(FLOW_SDC_FILE)

# Report what stays plain
puts "scan_swap: $swapped flops swapped to scan flops"
dict for {key count} $kept {
  puts "scan_swap: $count plain flops kept, clock [lindex $key 0], cell [lindex $key 1]"
}
