#!/usr/bin/env tclsh
# RAM-sequential chain map

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh ramseq_chains.tcl NETLIST CHAIN_ORDER WORK_DIR"
  exit 2
}
lassign $argv netlist chain_order work_dir
set chains 16

# Check the inputs
foreach file [list $netlist $chain_order] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "ramseq: FAIL, $file is missing or empty"
    exit 1
  }
}
puts "ramseq: netlist $netlist"
puts "ramseq: chain order $chain_order"

# Read the flops in shift order
# Lockup latches pass the bit on without inverting it and hold no bit of their own, so
# they are left out of the positions.
set input [open $chain_order]
set count 0
while {[gets $input line] >= 0} {
  if {[string match "#*" $line] || [llength $line] < 5} {
    continue
  }
  lassign $line chain position instance clock edge
  if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chains} {
    puts "ramseq: FAIL, the chain order names chain $chain"
    exit 1
  }
  if {$edge ne "latch"} {
    lappend order($chain) [list $position $instance]
    incr count
  }
}
close $input
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![info exists order($chain)]} {
    puts "ramseq: FAIL, chain $chain has no flops"
    exit 1
  }
}

# Match the chains against the scan flops of the netlist
set input [open $netlist]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*SDF\S+\s+\\?(\S+)} $line -> instance]} {
    set scan_flop($instance) 1
  }
}
close $input
set unmatched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach flop $order($chain) {
    set instance [lindex $flop 1]
    if {[info exists scan_flop($instance)]} {
      unset scan_flop($instance)
    } else {
      incr unmatched
    }
  }
}
if {$unmatched > 0 || [array size scan_flop] > 0} {
  puts "ramseq: FAIL, $unmatched flops of the chain order are not in the netlist,\
        [array size scan_flop] scan flops of the netlist are on no chain"
  exit 1
}
puts "ramseq: every scan flop of the netlist is on a chain"

# Write one line per flop with its register name
# The chain order names the register followed by the cell kind from synthesis, as in
# u_dequeue.token_buffer[3]$_DFFE_PP_, which becomes u_dequeue.token_buffer[3].
file mkdir $work_dir
set output [open [file join $work_dir chain_map.txt] w]
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lsort -integer -index 0 $order($chain)]
  set length [llength $flops]
  if {$length > $longest} {
    set longest $length
  }
  puts $output "chain $chain $length"
  set index 0
  foreach flop $flops {
    regsub {\$_[A-Z0-9_]+$} [lindex $flop 1] "" name
    puts $output "flop $chain $index $name"
    incr index
  }
}
puts $output "end"
close $output
puts "ramseq: $chains chains, $count flops, longest $longest"
puts "ramseq: chain map in [file join $work_dir chain_map.txt]"
