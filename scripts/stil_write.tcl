#!/usr/bin/env tclsh
# STIL test procedures

if {[llength $argv] ni {3 4}} {
  puts stderr "usage: tclsh stil_write.tcl NETLIST CHAIN_ORDER OUTPUT_DIR ?CLK_PERIOD_PS?"
  exit 2
}
lassign $argv netlist chain_order output_dir clk_period
if {$clk_period eq ""} {
  set clk_period 1176
}
set chains 16

proc fail {message} {
  puts "stil_write: FAIL, $message"
  exit 1
}

# Check the inputs
foreach file [list $netlist $chain_order] {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
puts "stil_write: netlist $netlist"
if {![string is integer -strict $clk_period] || $clk_period < 500 || $clk_period > 10000} {
  fail "clk period $clk_period ps is not a whole number of ps from 500 to 10000"
}
puts "stil_write: clk at $clk_period ps"

# At-speed clk waveform
# Outputs are strobed at 40% of the period, and the pulse is high from 25% to 75%.
set clk_table clk_${clk_period}ps
set clk_strobe [expr {round(0.4 * $clk_period)}]
set clk_rise [expr {round(0.25 * $clk_period)}]
set clk_fall [expr {round(0.75 * $clk_period)}]
puts "stil_write: chain order $chain_order"

# Read the ports and the scan cells of the netlist
set inputs {}
set outputs {}
set input [open $netlist]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;} $line -> direction msb lsb port]} {
    if {$msb eq ""} {
      set bits [list $port]
    } else {
      set bits {}
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend bits "$port\[$bit\]"
      }
    }
    lappend ${direction}s {*}$bits
  } elseif {[regexp {^\s*(\w+)\s+\\?(\S+)\s+\(} $line -> master instance]} {
    if {[string match SDF* $master] || [string match DLL* $master]} {
      set cell_master($instance) $master
    }
  }
}
close $input
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  fail "no ports read from $netlist"
}
puts "stil_write: [llength $inputs] inputs and [llength $outputs] outputs"

# Read the chains in shift order
# Lines read "chain position instance clock edge", and a lockup latch has the edge "latch".
set input [open $chain_order]
while {[gets $input line] >= 0} {
  if {[string match "#*" $line] || [llength $line] < 5} {
    continue
  }
  lassign $line chain position instance clock edge
  if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chains} {
    fail "the chain order names chain $chain"
  }
  lappend lines($chain) [list $position $instance $clock $edge]
}
close $input

# Match each chain against the netlist
# An SDFH or SDFL flop passes its bit on through QN only, and a DLL latch does not invert.
set longest 0
set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![info exists lines($chain)]} {
    fail "chain $chain has no flops"
  }
  set cells($chain) {}
  set latches($chain) {}
  set clocks($chain) {}
  foreach entry [lsort -integer -index 0 $lines($chain)] {
    lassign $entry position instance clock edge
    if {![info exists cell_master($instance)]} {
      fail "$instance of chain $chain is not a scan flop or latch of the netlist"
    }
    set master $cell_master($instance)
    unset cell_master($instance)
    if {$edge eq "latch"} {
      if {![string match DLL* $master]} {
        fail "lockup latch $instance is a $master, not a DLL latch"
      }
      lappend latches($chain) [list [expr {[llength $cells($chain)] - 1}] $instance $master $clock]
      continue
    }
    if {![regexp {^SDF[HL]} $master]} {
      fail "$instance is a $master, whose output inversion is not known here"
    }
    lappend cells($chain) $instance
    if {$clock ni $clocks($chain)} {
      lappend clocks($chain) $clock
    }
    regsub {\$_[A-Z0-9_]+$} $instance "" register
    set flop_chain($register) $chain
    set flop_index($register) [expr {[llength $cells($chain)] - 1}]
  }
  set length($chain) [llength $cells($chain)]
  set longest [expr {max($longest, $length($chain))}]
  incr total $length($chain)
}
set unchained {}
foreach {instance master} [array get cell_master] {
  if {[string match SDF* $master]} {
    lappend unchained $instance
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops of the netlist are on no chain, [lindex [lsort $unchained] 0] first"
}
puts "stil_write: $chains chains, $total flops, longest $longest"

# Signal groups
set test_pins {clk hclk tck trst_n tms tdi tdo scan_en}
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
foreach signal [concat $test_pins $scan_inputs $scan_outputs] {
  if {$signal ni $inputs && $signal ni $outputs} {
    fail "port $signal is not in the netlist"
  }
}
set data_inputs {}
foreach signal $inputs {
  if {$signal ni $test_pins && $signal ni $scan_inputs} {
    lappend data_inputs $signal
  }
}
set data_outputs {}
foreach signal $outputs {
  if {$signal ni $test_pins && $signal ni $scan_outputs} {
    lappend data_outputs $signal
  }
}

# Data inputs between patterns
# Both resets stay released, and the AHB inputs rest as an idle bus with word transfers.
set quiet_ones {rst_n hresetn ahb_hready ahb_hsize[1]}
set quiet ""
foreach signal $data_inputs {
  append quiet [expr {$signal in $quiet_ones ? 1 : 0}]
}

# Text helpers
proc quote {name} {
  return "\"$name\""
}

proc group_expression {signals} {
  set lines {}
  set line {}
  foreach signal $signals {
    lappend line [quote $signal]
    if {[llength $line] == 6} {
      lappend lines [join $line " + "]
      set line {}
    }
  }
  if {[llength $line] > 0} {
    lappend lines [join $line " + "]
  }
  return "'[join $lines " +\n    "]'"
}

proc repeat {count wfc} {
  return [expr {$count == 1 ? $wfc : "\\r$count $wfc"}]
}

# Write the header, signals, groups and waveform tables
proc write_definitions {out title sources} {
  global inputs outputs data_inputs data_outputs scan_inputs scan_outputs

  puts $out "STIL 1.0;"
  puts $out "// Written by scripts/stil_write.tcl from the [join [dict keys $sources] " and "] below. Do not edit."
  puts $out ""
  puts $out "Header {"
  puts $out "  Title [quote $title];"
  foreach source [dict values $sources] {
    puts $out "  Source [quote $source];"
  }
  puts $out "}"
  puts $out ""

  puts $out "Signals {"
  foreach signal $inputs {
    set attribute [expr {$signal in $scan_inputs ? " { ScanIn; }" : ";"}]
    puts $out "  [quote $signal] In$attribute"
  }
  foreach signal $outputs {
    set attribute [expr {$signal in $scan_outputs ? " { ScanOut; }" : ";"}]
    puts $out "  [quote $signal] Out$attribute"
  }
  puts $out "}"
  puts $out ""

  puts $out "SignalGroups {"
  puts $out "  \"all_inputs\" = [group_expression $inputs];"
  puts $out "  \"all_outputs\" = [group_expression $outputs];"
  puts $out "  \"data_inputs\" = [group_expression $data_inputs];"
  puts $out "  \"data_outputs\" = [group_expression $data_outputs];"
  puts $out "  \"tap_inputs\" = [group_expression {trst_n tms tdi}];"
  puts $out "  \"scan_inputs\" = [group_expression $scan_inputs] { ScanIn; }"
  puts $out "  \"scan_outputs\" = [group_expression $scan_outputs] { ScanOut; }"
  puts $out "}"
  puts $out ""

  # Waveform tables
  # Inputs change at the start of each vector, outputs are strobed before the clock rises,
  # and every clock pulse ends within its vector.
  puts $out "Timing {"
  foreach {table period strobe pulsed rise fall} [list \
    slow_10ns   10ns    4ns    {clk hclk} 6ns   9ns \
    $::clk_table ${::clk_period}ps ${::clk_strobe}ps {clk} ${::clk_rise}ps ${::clk_fall}ps \
    hclk_2500ps 2500ps  1000ps {hclk}     625ps 1875ps \
    tck_20ns    20ns    8ns    {tck}      12ns  18ns \
  ] {
    puts $out "  WaveformTable [quote $table] {"
    puts $out "    Period '$period';"
    puts $out "    Waveforms {"
    puts $out "      \"all_inputs\" { 01 { '0ns' D/U; } }"
    puts $out "      \"all_outputs\" { LHX { '0ns' X; '$strobe' L/H/X; } }"
    foreach clock $pulsed {
      puts $out "      [quote $clock] { P { '0ns' D; '$rise' U; '$fall' D; } }"
    }
    puts $out "    }"
    puts $out "  }"
  }
  puts $out "}"
  puts $out ""
}

# Write the part that the scan files share
proc write_common {out title {more_procedures ""}} {
  global netlist chain_order inputs outputs data_inputs data_outputs scan_inputs scan_outputs
  global chains length cells latches clocks longest quiet

  write_definitions $out $title [dict create "chain order" $chain_order netlist $netlist]

  # Chains
  puts $out "ScanStructures {"
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $out "  ScanChain \"chain$chain\" {"
    puts $out "    ScanLength $length($chain);"
    puts $out "    ScanIn \"scan_in\[$chain\]\";"
    puts $out "    ScanOut \"scan_out\[$chain\]\";"
    puts $out "    ScanInversion [expr {$length($chain) % 2}];"
    puts $out "    ScanMasterClock [join [lmap clock $clocks($chain) {quote $clock}] " "];"
    foreach latch $latches($chain) {
      lassign $latch after instance master clock
      puts $out "    Ann {* Lockup latch $instance ($master on $clock, transparent low, not inverting)\
                 between ScanCells $after and [expr {$after + 1}], counted from 0 at the scan input.\
                 It holds no bit of its own. *}"
    }
    puts $out "    ScanCells"
    set line "      [quote [lindex $cells($chain) 0]]"
    foreach cell [lrange $cells($chain) 1 end] {
      puts $out $line
      set line "      ! [quote $cell]"
    }
    puts $out "$line;"
    puts $out "  }"
  }
  puts $out "}"
  puts $out ""

  set input_count [llength $data_inputs]
  set output_count [llength $data_outputs]
  set all_count [llength $outputs]
  set scan_count [llength $scan_inputs]

  # Set scan_mode through SCAN_CTRL
  # Each vector is one tck cycle. tms and tdi are taken on the rising edge, and tdo is
  # strobed before it.
  puts $out "MacroDefs {"
  puts $out "  \"test_setup\" {"
  puts $out "    W \"tck_20ns\";"
  puts $out "    \"tap_reset\": V { \"data_inputs\" = $quiet; \"scan_inputs\" = [repeat $scan_count 0];\
             \"scan_en\" = 0; \"clk\" = 0; \"hclk\" = 0; \"tck\" = 0; \"tap_inputs\" = 010;\
             \"all_outputs\" = [repeat $all_count X]; }"
  puts $out "    \"test_logic_reset\": Loop 5 { V { \"trst_n\" = 1; \"tms\" = 1; \"tck\" = P; } }"
  puts $out "    \"run_test_idle\": V { \"tms\" = 0; }"
  puts $out "    \"select_dr\": V { \"tms\" = 1; }"
  puts $out "    \"select_ir\": V { \"tms\" = 1; }"
  puts $out "    \"capture_ir\": V { \"tms\" = 0; }"
  puts $out "    \"shift_ir\": V { \"tms\" = 0; }"
  puts $out "    Ann {* SCAN_CTRL, 4'b1001, least significant bit first *}"
  puts $out "    V { \"tdi\" = 1; }"
  puts $out "    V { \"tdi\" = 0; }"
  puts $out "    V { \"tdi\" = 0; }"
  puts $out "    \"exit1_ir\": V { \"tms\" = 1; \"tdi\" = 1; }"
  puts $out "    \"update_ir\": V { \"tms\" = 1; \"tdi\" = 0; }"
  puts $out "    V { \"tms\" = 0; }"
  foreach {pass tdo} {set X check H} {
    puts $out "    \"${pass}_select_dr\": V { \"tms\" = 1; }"
    puts $out "    \"${pass}_capture_dr\": V { \"tms\" = 0; }"
    puts $out "    \"${pass}_shift_dr\": V { \"tms\" = 0; }"
    puts $out "    \"${pass}_scan_mode\": V { \"tms\" = 1; \"tdi\" = 1; \"tdo\" = $tdo; }"
    puts $out "    \"${pass}_update_dr\": V { \"tms\" = 1; \"tdi\" = 0; \"tdo\" = X; }"
    puts $out "    V { \"tms\" = 0; }"
  }
  puts $out "  }"
  puts $out "}"
  puts $out ""

  # Shift and capture
  # scan_en rises in a vector of its own before the shift and falls in the first vector of
  # each capture, so that it settles before any clock edge.
  puts $out "Procedures {"
  puts $out "  \"load_unload\" {"
  puts $out "    W \"slow_10ns\";"
  puts $out "    \"scan_enable\": V { \"scan_en\" = 1; \"clk\" = 0; \"hclk\" = 0; \"tck\" = 0; \"tap_inputs\" = 100;\
             \"data_inputs\" = $quiet; \"all_outputs\" = [repeat $all_count X]; }"
  puts $out "    Shift { V { \"scan_inputs\" = [repeat $scan_count #]; \"scan_outputs\" = [repeat $scan_count #];\
             \"clk\" = P; \"hclk\" = P; } }"
  puts $out "  }"
  foreach {clock table} [list clk $::clk_table hclk hclk_2500ps] {
    puts $out "  \"capture_$clock\" {"
    puts $out "    W \"slow_10ns\";"
    puts $out "    \"force_measure\": V { \"scan_en\" = 0; \"clk\" = 0; \"hclk\" = 0;\
               \"data_inputs\" = [repeat $input_count #]; \"data_outputs\" = [repeat $output_count #];\
               \"scan_outputs\" = [repeat $scan_count X]; }"
    puts $out "    W [quote $table];"
    puts $out "    \"launch\": V { \"data_outputs\" = [repeat $output_count X]; [quote $clock] = P; }"
    puts $out "    \"capture\": V { [quote $clock] = P; }"
    puts $out "  }"
  }
  puts -nonewline $out $more_procedures
  puts $out "}"
  puts $out ""
}

# Chain test pattern
# Three loads pass two images through every chain: first the cells hold 0011 from a phase of
# their own, then words of a generator seeded per chain, and the last load unloads the second.
proc shift_data {chain image} {
  global length longest
  set data ""
  for {set cycle 0} {$cycle < $longest} {incr cycle} {
    set position [expr {$longest - 1 - $cycle}]
    if {$position < $length($chain)} {
      append data [expr {[lindex $image $position] ^ ($position & 1)}]
    } else {
      append data 0
    }
  }
  return $data
}

proc unload_data {chain expected} {
  global length longest
  set data [string repeat X $longest]
  foreach {index value} $expected {
    set cycle [expr {$length($chain) - 1 - $index}]
    set observed [expr {$value ^ (($length($chain) - $index) & 1)}]
    set data [string replace $data $cycle $cycle [expr {$observed ? "H" : "L"}]]
  }
  return $data
}

proc write_call {out label note procedure loads unloads} {
  global chains
  puts $out "  Ann {* $note *}"
  puts $out "  [quote $label]: Call [quote $procedure] {"
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $out "    \"scan_in\[$chain\]\" = [lindex $loads $chain];"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $out "    \"scan_out\[$chain\]\" = [lindex $unloads $chain];"
  }
  puts $out "  }"
}

proc chain_image {chain kind} {
  global length
  set image {}
  set state [expr {(0x1DC50001 ^ (0x9E3779B9 * ($chain + 1))) & 0xFFFFFFFF}]
  for {set position 0} {$position < $length($chain)} {incr position} {
    if {$kind eq "phase"} {
      lappend image [expr {(($position + $chain) >> 1) & 1}]
    } else {
      set feedback [expr {(($state >> 31) ^ ($state >> 21) ^ ($state >> 1) ^ $state) & 1}]
      set state [expr {(($state << 1) | $feedback) & 0xFFFFFFFF}]
      lappend image [expr {$state & 1}]
    }
  }
  return $image
}

proc expected_of {image} {
  set expected {}
  set index 0
  foreach value $image {
    lappend expected $index $value
    incr index
  }
  return $expected
}

file mkdir $output_dir
set main_file [file join $output_dir limmat_dcs.stil]
set out [open $main_file w]
write_common $out "limmat_dcs scan procedures and chain test"
puts $out "PatternBurst \"chain_test_burst\" {"
puts $out "  PatList { \"chain_test\"; }"
puts $out "}"
puts $out ""
puts $out "PatternExec {"
puts $out "  PatternBurst \"chain_test_burst\";"
puts $out "}"
puts $out ""
puts $out "Pattern \"chain_test\" {"
puts $out "  W \"tck_20ns\";"
puts $out "  Ann {* scan_mode set through the TAP *}"
puts $out "  \"setup\": Macro \"test_setup\";"
set previous {}
foreach {label kind note} {
  load_1 phase "load 1, cells hold 0011 in a phase of each chain"
  load_2 random "load 2, cells hold a word of each chain's generator, unload of load 1"
  unload zero "load 3, cells cleared, unload of load 2"
} {
  set loads {}
  set unloads {}
  set images {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$kind eq "zero"} {
      set image [lrepeat $length($chain) 0]
    } else {
      set image [chain_image $chain $kind]
    }
    lappend images $image
    lappend loads [shift_data $chain $image]
    if {$previous eq {}} {
      lappend unloads [unload_data $chain {}]
    } else {
      lappend unloads [unload_data $chain [expected_of [lindex $previous $chain]]]
    }
  }
  write_call $out $label $note load_unload $loads $unloads
  set previous $images
}
puts $out "}"
close $out
puts "stil_write: wrote $main_file, chain test of 3 loads"

# RAM-sequential patterns
# Every flop not named loads 0. The datapath reset flop loads 1, so that the datapath runs in
# the capture pulses with rst_n held high, and the link queues load empty, so that they
# write nothing. The MBIST check flag loads 1 to open the clock gate of the read-data
# summaries, and the gate of the flag itself stays shut outside MBIST mode, so it holds.
proc start_load {} {
  global load expectations
  set load [dict create]
  set expectations {}
  place datapath_rst_n 1
  place running 1
  place u_mbist.check_big 1
  for {set queue 0} {$queue < 4} {incr queue} {
    place_bus u_link_queue$queue.free_count 3 7
  }
}

proc place {name value} {
  global load flop_chain flop_index
  if {![info exists flop_chain($name)]} {
    fail "flop $name is not in the chain order"
  }
  dict set load $flop_chain($name),$flop_index($name) [expr {$value & 1}]
}

proc place_bus {name width value} {
  for {set bit 0} {$bit < $width} {incr bit} {
    place "$name\[$bit\]" [expr {$value >> $bit}]
  }
}

proc expect_bit {name value} {
  global expectations flop_chain flop_index
  if {![info exists flop_chain($name)]} {
    fail "flop $name is not in the chain order"
  }
  lappend expectations [list $flop_chain($name) $flop_index($name) [expr {$value & 1}]]
}

proc expect_bus {name width value} {
  for {set bit 0} {$bit < $width} {incr bit} {
    expect_bit "$name\[$bit\]" [expr {$value >> $bit}]
  }
}

proc mask {width} {
  return [expr {(1 << $width) - 1}]
}

proc any_one {value} {
  return [expr {$value != 0}]
}

proc not_all_ones {value width} {
  return [expr {$value != [mask $width]}]
}

# Shift the load in and the previous captures out, then pulse clk
set pending {}
set ramseq_loads 0
set ramseq_pulses 0
set ramseq_bits 0
proc shift_and_capture {label procedure pulses} {
  global load expectations pending chains length ramseq_out ramseq_loads ramseq_pulses ramseq_bits
  incr ramseq_loads
  set loads {}
  set unloads {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set image {}
    for {set index 0} {$index < $length($chain)} {incr index} {
      lappend image [expr {[dict exists $load $chain,$index] ? [dict get $load $chain,$index] : 0}]
    }
    set expected {}
    foreach entry $pending {
      lassign $entry entry_chain index value
      if {$entry_chain == $chain} {
        lappend expected $index $value
      }
    }
    lappend loads [shift_data $chain $image]
    lappend unloads [unload_data $chain $expected]
  }
  incr ramseq_bits [llength $pending]
  write_call $ramseq_out load_$ramseq_loads "load $ramseq_loads, $label, unload of [llength $pending] bits" \
    load_unload $loads $unloads
  if {$procedure ne ""} {
    puts $ramseq_out "  \"capture_$ramseq_loads\": Call [quote $procedure];"
    incr ramseq_pulses $pulses
  }
  set pending $expectations
}

proc first_address {bank} {
  return [expr {(0x13 + 0x2C * $bank) & 0xFF}]
}

proc second_address {bank} {
  return [expr {~[first_address $bank] & 0xFF}]
}

# Link words point at each other inside the bank and differ in all bits but the bank
proc link_word {bank second} {
  set sequence [expr {0xA5C3 ^ (0x1111 * $bank)}]
  set initiator [expr {2 ^ ($bank & 3)}]
  if {$second} {
    return [expr {((~$sequence & 0xFFFF) << 12) | ((~$initiator & 3) << 10) | (($bank & 3) << 8) | [first_address $bank]}]
  }
  return [expr {($sequence << 12) | ($initiator << 10) | (($bank & 3) << 8) | [second_address $bank]}]
}

proc descriptor {bank second} {
  set spread [expr {(0x01010101 * $bank) & 0xFFFFFFFF}]
  set word 0
  foreach part {0x3C5A96E1 0x0F1E2D4B 0xC3A55A3C 0x7E8118E7} {
    set word [expr {($word << 32) | ($part ^ $spread)}]
  }
  return [expr {$second ? ~$word & [mask 128] : $word}]
}

# Dequeue context words go to table bank % 2, complementary between the two banks of a table
proc context_slot {bank} {
  return [expr {0x26 + 0x34 * ($bank / 2) + $bank % 2}]
}

proc context_word {bank} {
  if {$bank % 2} {
    set word [expr {(0xF01E << 26) | (0x3C96 << 10) | 0x14A}]
  } else {
    set word [expr {(0x1E0F << 26) | (0x96C3 << 10) | 0x2B5}]
  }
  return [expr {$bank / 2 ? ~$word & [mask 42] : $word}]
}

proc bits {value low width} {
  return [expr {($value >> $low) & [mask $width]}]
}

# Write the bank's two link words, two descriptors and its dequeue context word
# The link queue holds the two link words and drains them on the two pulses. The enqueue
# stage writes the first descriptor on the first pulse, and the ingress register feeds the
# second one for the second pulse. Loading stage_slot with the second slot makes the enqueue
# forward the tail, so that the unknown read data of its context table never reaches the
# allocator.
proc write_bank {bank} {
  set queue u_link_queue$bank
  set first [first_address $bank]
  set second [second_address $bank]
  set first_link [link_word $bank 0]
  set second_link [link_word $bank 1]
  set second_descriptor [descriptor $bank 1]
  set table_word [context_word $bank]

  start_load

  # Link words through the write queue
  place_bus $queue.free_count 3 5
  place_bus $queue.read_pointer 3 0
  place_bus $queue.write_pointer 3 2
  place_bus "$queue.g_entry\[0\].word" 44 [expr {([bits $first_link 0 28] << 8) | $first}]
  place_bus "$queue.g_entry\[1\].word" 44 [expr {([bits $second_link 0 28] << 8) | $second}]

  # Descriptors through the enqueue stage
  place u_enqueue.stage_valid 1
  place u_enqueue.forward 1
  place_bus u_enqueue.stage_data 128 [descriptor $bank 0]
  place_bus u_enqueue.stage_slot 8 [bits $second_descriptor 0 8]
  place_bus u_enqueue.last_buffer 10 [expr {($bank & 3) << 8}]
  place u_ingress.valid_q 1
  place_bus u_ingress.data_q 128 $second_descriptor
  place "u_alloc.g_bank\[$bank\].candidate_ready" 1
  place_bus "u_alloc.g_bank\[$bank\].candidate" 8 $first
  place "u_alloc.g_bank\[$bank\].g_group\[[expr {$second >> 4}]\].word_bits\[[expr {$second & 15}]\]" 1

  # Context word through the write-back
  place u_dequeue.write_back 1
  place_bus u_dequeue.finish_slot 8 [context_slot $bank]
  place_bus u_dequeue.finish_anchor 10 [bits $table_word 0 10]
  place_bus u_dequeue.finish_count 16 [bits $table_word 10 16]
  place_bus u_dequeue.finish_connect 16 [bits $table_word 26 16]

  shift_and_capture [format "link%d write, link %08x at %02x and %08x at %02x, descriptors at %02x and %02x,\
    context at slot %02x" $bank $first_link $first $second_link $second $first $second [context_slot $bank]] \
    capture_clk_slow_2 2
}

# Chase from one link word to the other and back
# The macros' read data is unknown after every shift, so the token loads stale and the
# first pulse rereads the start word. The launch pulse follows it and reads the other word,
# the next pulse takes the other word's fields into the token and reads the start word
# again, and the last pulse takes the start word's fields and the second descriptor read
# into the framer.
proc read_bank {bank from_second} {
  set start [expr {$from_second ? [second_address $bank] : [first_address $bank]}]
  set other [expr {$from_second ? [first_address $bank] : [second_address $bank]}]
  set start_link [link_word $bank $from_second]
  set start_descriptor [descriptor $bank $from_second]
  set other_descriptor [descriptor $bank [expr {!$from_second}]]
  set table_word [context_word $bank]

  start_load

  # Stale token on the start word, both words linked
  place u_dequeue.token_present 1
  place u_dequeue.token_stale 1
  place_bus u_dequeue.token_buffer 10 [expr {(($bank & 3) << 8) | $start}]
  place_bus u_dequeue.token_bank 4 [expr {1 << $bank}]
  place_bus u_dequeue.token_read_bank 4 [expr {1 << $bank}]
  place_bus u_dequeue.token_sequence 16 [expr {0x5AF0 ^ $bank}]
  place_bus u_dequeue.token_initiator 2 [expr {~$bank & 3}]
  place_bus u_dequeue.current_slot 8 [expr {0xC4 ^ $bank}]
  place "u_dequeue.g_linked\[$bank\].g_word\[[expr {$start >> 4}]\].word_bits\[[expr {$start & 15}]\]" 1
  place "u_dequeue.g_linked\[$bank\].g_word\[[expr {$other >> 4}]\].word_bits\[[expr {$other & 15}]\]" 1

  # Context fetch of the bank's slot
  place u_scheduler.winner_valid 1
  place_bus u_scheduler.winner_slot 8 [context_slot $bank]

  # Token fields from the start word
  expect_bus u_dequeue.token_buffer 10 [bits $start_link 0 10]
  expect_bus u_dequeue.token_bank 4 [expr {1 << [bits $start_link 8 2]}]
  expect_bus u_dequeue.token_read_bank 4 [expr {1 << [bits $start_link 8 2]}]
  expect_bus u_dequeue.token_initiator 2 [bits $start_link 10 2]
  expect_bus u_dequeue.token_sequence 16 [bits $start_link 12 16]
  expect_bit "u_mbist.any_one\[[expr {4 + $bank}]\]" [any_one $start_link]
  expect_bit "u_mbist.any_zero\[[expr {4 + $bank}]\]" [not_all_ones $start_link 32]

  # Beats of both descriptor reads, the second behind the start word's fields
  expect_bus u_framer.entry_word0 128 $start_descriptor
  expect_bus u_framer.entry_word1 128 $other_descriptor
  for {set bit 0} {$bit < 18} {incr bit} {
    expect_bit "u_framer.entry_word1\[[expr {136 + $bit}]\]" [expr {$start_link >> (10 + $bit)}]
  }
  expect_bit "u_mbist.any_one\[$bank\]" [any_one $other_descriptor]
  expect_bit "u_mbist.any_zero\[$bank\]" [not_all_ones $other_descriptor 128]

  # Fetched context
  expect_bus u_dequeue.next_anchor 10 [bits $table_word 0 10]
  expect_bus u_dequeue.next_count 16 [bits $table_word 10 16]
  expect_bus u_dequeue.next_connect 16 [bits $table_word 26 16]

  shift_and_capture [format "link%d read from %02x, desc%d, ctx_deq%d" $bank $start $bank [expr {$bank % 2}]] \
    capture_clk_4 4
}

# Enqueue context words differ in all ten bits that the enqueue uses
proc enqueue_word {table second} {
  set word [expr {$table ? (2 << 8) | 0x3A : (1 << 8) | 0x5C}]
  return [expr {$second ? ~$word & [mask 10] : $word}]
}

proc enqueue_slot {table second} {
  return [expr {($second ? 0x62 : 0x40) + $table}]
}

# Write one enqueue context word as the tail of a new descriptor
# The new tail is the buffer that the allocator offers, so only the bank of the word offers
# one.
proc write_table {table second} {
  set word [enqueue_word $table $second]
  set slot [enqueue_slot $table $second]
  set bank [bits $word 8 2]

  start_load
  place u_enqueue.stage_valid 1
  place u_enqueue.forward 1
  place_bus u_enqueue.stage_slot 8 $slot
  place "u_alloc.g_bank\[$bank\].candidate_ready" 1
  place_bus "u_alloc.g_bank\[$bank\].candidate" 8 [bits $word 0 8]

  shift_and_capture [format "ctx_enq%d write, tail %03x at slot %02x" $table $word $slot] capture_clk_slow_1 1
}

# Read the first word, the second and the first again
# Three descriptors in a row look up their tails, and each tail is pushed into the link queue
# of its bank. The allocator writes the first word back on the second pulse, before the
# third read.
proc read_table {table} {
  set first [enqueue_word $table 0]
  set second [enqueue_word $table 1]
  set first_slot [enqueue_slot $table 0]
  set second_slot [enqueue_slot $table 1]
  set first_bank [bits $first 8 2]
  set second_bank [bits $second 8 2]

  start_load

  # Three accepted descriptors
  place u_ingress.valid_q 1
  place_bus u_ingress.data_q 8 $first_slot
  place_bus "u_ingress.g_port\[0\].entry_valid" 2 3
  place_bus "u_ingress.g_port\[0\].entry0_data" 8 $second_slot
  place_bus "u_ingress.g_port\[0\].entry1_data" 8 $first_slot
  place u_alloc.accept_allow 1
  for {set bank 0} {$bank < 4} {incr bank} {
    place_bus "u_alloc.other_free\[$bank\]" 10 100
  }

  # Offer the first word again for the write-back
  place "u_alloc.g_bank\[$first_bank\].candidate_ready" 1
  place_bus "u_alloc.g_bank\[$first_bank\].candidate" 8 [bits $first 0 8]

  # Pushed tails
  for {set bank 0} {$bank < 4} {incr bank} {
    expect_bus u_link_queue$bank.write_pointer 3 \
      [expr {$bank == $first_bank ? 2 : $bank == $second_bank ? 1 : 0}]
  }
  expect_bus "u_link_queue$first_bank.g_entry\[0\].word" 8 [bits $first 0 8]
  expect_bus "u_link_queue$first_bank.g_entry\[1\].word" 8 [bits $first 0 8]
  expect_bus "u_link_queue$second_bank.g_entry\[0\].word" 8 [bits $second 0 8]
  expect_bit "u_mbist.any_one\[[expr {8 + $table}]\]" [any_one $first]
  expect_bit "u_mbist.any_zero\[[expr {8 + $table}]\]" 1

  shift_and_capture [format "ctx_enq%d read of slots %02x, %02x, %02x" $table $first_slot $second_slot $first_slot] \
    capture_clk_4 4
}

# Capture pulses of the RAM-sequential patterns
# Writes take slow pulses, and each read takes four pulses of clk at speed.
set ramseq_procedures ""
foreach {name table pulses} [subst {
  capture_clk_slow_1 slow_10ns 1
  capture_clk_slow_2 slow_10ns 2
  capture_clk_4 $clk_table 4
}] {
  append ramseq_procedures "  [quote $name] \{\n"
  append ramseq_procedures "    W \"slow_10ns\";\n"
  append ramseq_procedures "    \"scan_disable\": V \{ \"scan_en\" = 0; \"clk\" = 0; \"hclk\" = 0;\
                            \"data_inputs\" = $quiet; \"all_outputs\" = [repeat [llength $outputs] X]; \}\n"
  append ramseq_procedures "    W [quote $table];\n"
  append ramseq_procedures "    \"pulses\": Loop $pulses \{ V \{ \"clk\" = P; \} \}\n"
  append ramseq_procedures "  \}\n"
}

set ramseq_file [file join $output_dir limmat_dcs_ramseq.stil]
set ramseq_out [open $ramseq_file w]
write_common $ramseq_out "limmat_dcs RAM-sequential patterns" $ramseq_procedures
puts $ramseq_out "PatternBurst \"ramseq_burst\" {"
puts $ramseq_out "  PatList { \"ramseq\"; }"
puts $ramseq_out "}"
puts $ramseq_out ""
puts $ramseq_out "PatternExec {"
puts $ramseq_out "  PatternBurst \"ramseq_burst\";"
puts $ramseq_out "}"
puts $ramseq_out ""
puts $ramseq_out "Pattern \"ramseq\" {"
puts $ramseq_out "  W \"tck_20ns\";"
puts $ramseq_out "  Ann {* scan_mode set through the TAP *}"
puts $ramseq_out "  \"setup\": Macro \"test_setup\";"

# Write, then read from each word
for {set bank 0} {$bank < 4} {incr bank} {
  write_bank $bank
  read_bank $bank 0
  read_bank $bank 1
}

# Enqueue context tables, after the banks because their writes also fill descriptors
for {set table 0} {$table < 2} {incr table} {
  write_table $table 0
  write_table $table 1
  read_table $table
}

# Bring the last captures out
start_load
shift_and_capture unload "" 0
puts $ramseq_out "}"
close $ramseq_out
puts "stil_write: wrote $ramseq_file, $ramseq_bits bits compared in $ramseq_loads loads and $ramseq_pulses pulses"

# MBIST through the TAP
# Only the TAP scans pulse tck and only the reset and the run pulse clk. The mode, start and
# done levels cross between the two through synchronisers and are held, so a stopped clock
# only delays their crossing.
set mbist_fields {mode done desc0 desc1 desc2 desc3 link0 link1 link2 link3
  ctx_enq0 ctx_enq1 ctx_deq0 ctx_deq1 unused14 unused15}
set mbist_strobes 0

# Scan the MBIST data register from Run-Test/Idle and back
proc mbist_scan {out name data expected} {
  global mbist_fields mbist_strobes
  puts $out "  [quote ${name}_select_dr]: V { \"tms\" = 1; }"
  puts $out "  [quote ${name}_capture_dr]: V { \"tms\" = 0; }"
  puts $out "  [quote ${name}_shift_dr]: V { \"tms\" = 0; }"
  for {set bit 0} {$bit < 16} {incr bit} {
    set tdo [expr {($expected >> $bit) & 1 ? "H" : "L"}]
    puts $out "  [quote ${name}_[lindex $mbist_fields $bit]]: V { \"tms\" = [expr {$bit == 15}];\
               \"tdi\" = [expr {($data >> $bit) & 1}]; \"tdo\" = $tdo; }"
    incr mbist_strobes
  }
  puts $out "  [quote ${name}_update_dr]: V { \"tms\" = 1; \"tdi\" = 0; \"tdo\" = X; }"
  puts $out "  [quote ${name}_run_test_idle]: V { \"tms\" = 0; }"
}

# Drive both resets low and the other data inputs as between patterns
set reset_inputs ""
foreach signal $data_inputs character [split $quiet ""] {
  append reset_inputs [expr {$signal in {rst_n hresetn} ? 0 : $character}]
}

# The run takes 2,565 clk cycles from the update that starts it to done (specification,
# section Test), and the wait adds about 5%.
set reset_cycles 20
set initialise_cycles 200
set run_cycles 2700

set mbist_file [file join $output_dir limmat_dcs_mbist.stil]
set out [open $mbist_file w]
write_definitions $out "limmat_dcs MBIST through the TAP" [dict create netlist $netlist]
puts $out "PatternBurst \"mbist_burst\" {"
puts $out "  PatList { \"mbist\"; }"
puts $out "}"
puts $out ""
puts $out "PatternExec {"
puts $out "  PatternBurst \"mbist_burst\";"
puts $out "}"
puts $out ""
puts $out "Pattern \"mbist\" {"

# Reset the core and the TAP, then let the initialisation pass end
puts $out "  W \"slow_10ns\";"
puts $out "  Ann {* rst_n, hresetn and trst_n low for $reset_cycles cycles of clk and hclk *}"
puts $out "  \"reset\": V { \"data_inputs\" = $reset_inputs; \"scan_inputs\" = [repeat [llength $scan_inputs] 0];\
           \"scan_en\" = 0; \"tck\" = 0; \"tap_inputs\" = 010; \"clk\" = P; \"hclk\" = P;\
           \"all_outputs\" = [repeat [llength $outputs] X]; }"
puts $out "  Loop [expr {$reset_cycles - 1}] { V { \"clk\" = P; \"hclk\" = P; } }"
puts $out "  Ann {* resets released, $initialise_cycles cycles of clk and hclk for the initialisation pass *}"
puts $out "  \"release\": Loop $initialise_cycles { V { \"rst_n\" = 1; \"hresetn\" = 1; \"trst_n\" = 1; } }"

# Select MBIST
# The instruction register captures 4'b0001, which is strobed as it shifts out.
puts $out "  W \"tck_20ns\";"
puts $out "  Ann {* TAP to Test-Logic-Reset with tms high, then the instruction MBIST (4'b1000) *}"
puts $out "  \"test_logic_reset\": Loop 5 { V { \"clk\" = 0; \"hclk\" = 0; \"tms\" = 1; \"tck\" = P; } }"
puts $out "  \"run_test_idle\": V { \"tms\" = 0; }"
puts $out "  \"select_dr\": V { \"tms\" = 1; }"
puts $out "  \"select_ir\": V { \"tms\" = 1; }"
puts $out "  \"capture_ir\": V { \"tms\" = 0; }"
puts $out "  \"shift_ir\": V { \"tms\" = 0; }"
foreach bit {0 1 2 3} tdi {0 0 0 1} tdo {H L L L} {
  puts $out "  \"ir_$bit\": V { \"tms\" = [expr {$bit == 3}]; \"tdi\" = $tdi; \"tdo\" = $tdo; }"
  incr mbist_strobes
}
puts $out "  \"update_ir\": V { \"tms\" = 1; \"tdi\" = 0; \"tdo\" = X; }"
puts $out "  \"ir_run_test_idle\": V { \"tms\" = 0; }"

# Set mbist_mode and mbist_start in one update
puts $out "  Ann {* start, 16'h0003 sets mbist_mode and mbist_start, 16'h0000 shifts out *}"
mbist_scan $out start 0x0003 0x0000

# Run on clk
puts $out "  W [quote $clk_table];"
puts $out "  Ann {* MBIST run, $run_cycles clk cycles at [format %.3f [expr {$clk_period / 1000.0}]] ns with tck stopped *}"
puts $out "  \"run\": Loop $run_cycles { V { \"tck\" = 0; \"clk\" = P; } }"

# Read the result
# Two tck cycles in Run-Test/Idle bring done across into the TAP. The scan shifts 16'h0003
# in again, so that mbist_start stays high and the result is kept.
puts $out "  W \"tck_20ns\";"
puts $out "  Ann {* result read, mbist_mode and done 1 and every fail flag 0 *}"
puts $out "  \"done_crossing\": Loop 2 { V { \"clk\" = 0; \"tck\" = P; \"tms\" = 0; } }"
mbist_scan $out result 0x0003 0x0003
puts $out "}"
close $out
puts "stil_write: wrote $mbist_file, a run of $run_cycles clk cycles and $mbist_strobes tdo strobes"
