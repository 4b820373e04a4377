#!/usr/bin/env tclsh
# STIL reader for simulation

if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: tclsh stil_read.tcl STIL_FILE VECTOR_FILE ?CHAIN_ORDER?"
  exit 2
}
lassign $argv stil_file vector_file chain_order

proc fail {message} {
  puts "stil_read: FAIL, $message"
  exit 1
}

if {![file exists $stil_file] || [file size $stil_file] == 0} {
  fail "$stil_file is missing or empty"
}
puts "stil_read: reading $stil_file"
set input [open $stil_file]
set text [read $input]
close $input

# Split the text into tokens
# A token is {kind value offset}, where kind is word, string, expression, mark or note.
set tokens {}
set position 0
set size [string length $text]
while {[regexp -start $position -indices {\S} $text found]} {
  set position [lindex $found 0]
  set char [string index $text $position]
  set pair [string range $text $position [expr {$position + 1}]]
  if {$pair eq "//"} {
    set stop [string first "\n" $text $position]
    set position [expr {$stop < 0 ? $size : $stop + 1}]
    continue
  }
  if {$pair eq "/*"} {
    set stop [string first "*/" $text $position]
    if {$stop < 0} {
      fail "comment at offset $position does not end"
    }
    set position [expr {$stop + 2}]
    continue
  }
  if {$char eq "\"" || $char eq "'"} {
    set stop [string first $char $text [expr {$position + 1}]]
    if {$stop < 0} {
      fail "quote at offset $position does not end"
    }
    set kind [expr {$char eq "\"" ? "string" : "expression"}]
    lappend tokens [list $kind [string range $text [expr {$position + 1}] [expr {$stop - 1}]] $position]
    set position [expr {$stop + 1}]
    continue
  }
  if {[string first $char "{};=:"] >= 0} {
    lappend tokens [list mark $char $position]
    incr position
    continue
  }
  if {[regexp -start $position -indices {[\s{};=:"']} $text stop]} {
    set stop [lindex $stop 0]
  } else {
    set stop $size
  }
  set word [string range $text $position [expr {$stop - 1}]]
  if {$word eq "Ann" && [regexp -start $stop {\A\s*\{\*} $text opening]} {
    set start [expr {$stop + [string length $opening]}]
    set close [string first "*\}" $text $start]
    if {$close < 0} {
      fail "annotation at offset $position does not end"
    }
    lappend tokens [list note [string trim [string range $text $start [expr {$close - 1}]]] $position]
    set position [expr {$close + 2}]
    continue
  }
  lappend tokens [list word $word $position]
  set position $stop
}
set token_count [llength $tokens]
set cursor 0

# Token cursor
proc line_of {offset} {
  global text
  return [expr {[regexp -all "\n" [string range $text 0 $offset]] + 1}]
}

proc here {{index ""}} {
  global tokens cursor
  if {$index eq ""} {
    set index $cursor
  }
  set token [lindex $tokens $index]
  if {$token eq ""} {
    return "the end of the file"
  }
  return "line [line_of [lindex $token 2]]"
}

proc peek {} {
  global tokens cursor
  return [lindex $tokens $cursor]
}

proc next_token {} {
  global tokens cursor token_count
  if {$cursor >= $token_count} {
    fail "the file ends inside a block"
  }
  set token [lindex $tokens $cursor]
  incr cursor
  return $token
}

proc next_value {} {
  return [lindex [next_token] 1]
}

proc next_name {} {
  set start $::cursor
  set token [next_token]
  if {[lindex $token 0] ni {word string}} {
    fail "a name was expected at [here $start]"
  }
  return [lindex $token 1]
}

proc expect_mark {mark} {
  set start $::cursor
  set token [next_token]
  if {[lindex $token 0] ne "mark" || [lindex $token 1] ne $mark} {
    fail "'$mark' was expected at [here $start], found '[lindex $token 1]'"
  }
}

proc at_mark {mark} {
  set token [peek]
  return [expr {[lindex $token 0] eq "mark" && [lindex $token 1] eq $mark}]
}

proc skip_block {} {
  expect_mark "\{"
  set depth 1
  while {$depth > 0} {
    set token [next_token]
    if {[lindex $token 0] eq "mark"} {
      switch -- [lindex $token 1] {
        "\{" { incr depth }
        "\}" { incr depth -1 }
      }
    }
  }
}

# Names of signals and groups
set signal_names {}
proc members {name} {
  global signal_index groups
  if {[info exists signal_index($name)]} {
    return [list $name]
  }
  if {[info exists groups($name)]} {
    return $groups($name)
  }
  fail "'$name' at [here] is neither a signal nor a group"
}

proc group_members {expression} {
  set result {}
  foreach {match sign name} [regexp -all -inline {([+-]?)\s*"?([^"+\-\s]+)"?} $expression] {
    if {$sign ne "-"} {
      lappend result {*}[members $name]
      continue
    }
    set removed [members $name]
    set kept {}
    foreach signal $result {
      if {$signal ni $removed} {
        lappend kept $signal
      }
    }
    set result $kept
  }
  return $result
}

# Time in whole picoseconds
proc picoseconds {expression} {
  if {![regexp {^\s*([0-9.]+)\s*(s|ms|us|ns|ps|fs)\s*$} $expression -> number unit]} {
    fail "time '$expression' at [here] is not a number with a unit"
  }
  set scale [dict get {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1 fs 1e-3} $unit]
  set value [expr {$number * $scale}]
  if {abs($value - round($value)) > 1e-6} {
    fail "time '$expression' at [here] is not a whole number of picoseconds"
  }
  return [expr {round($value)}]
}

# Waveform data with repeats
proc data_string {words} {
  set result ""
  set count 1
  foreach word $words {
    if {[regexp {^\\r(\d+)$} $word -> count]} {
      continue
    }
    if {[string index $word 0] eq "\\"} {
      fail "data form '$word' at [here] is not read here"
    }
    append result [string repeat $word $count]
    set count 1
  }
  return $result
}

proc parse_assignments {} {
  set assignments {}
  expect_mark "\{"
  while {![at_mark "\}"]} {
    set target [next_name]
    expect_mark "="
    set words {}
    while {![at_mark ";"]} {
      set token [next_token]
      if {[lindex $token 0] ne "word"} {
        fail "waveform data was expected at [here]"
      }
      lappend words [lindex $token 1]
    }
    expect_mark ";"
    lappend assignments [list [members $target] [data_string $words]]
  }
  expect_mark "\}"
  return $assignments
}

# Statements of patterns, procedures and macros
proc parse_statements {} {
  set statements {}
  expect_mark "\{"
  while {![at_mark "\}"]} {
    set label ""
    set token [peek]
    if {[lindex $token 0] eq "note"} {
      next_token
      lappend statements [list Ann [lindex $token 1]]
      continue
    }
    if {[lindex $token 0] in {word string} && [lindex [lindex $::tokens [expr {$::cursor + 1}]] 1] eq ":"} {
      set label [next_value]
      expect_mark ":"
    }
    set start $::cursor
    set keyword [next_name]
    switch -- $keyword {
      W - WaveformTable {
        lappend statements [list W [next_name]]
        expect_mark ";"
      }
      V - Vector {
        lappend statements [list V [parse_assignments] $label]
      }
      C - Condition {
        lappend statements [list C [parse_assignments]]
      }
      Call - Macro {
        set name [next_name]
        set parameters {}
        if {[at_mark ";"]} {
          expect_mark ";"
        } else {
          set parameters [parse_assignments]
        }
        lappend statements [list $keyword $name $parameters $label]
      }
      Shift {
        lappend statements [list Shift [parse_statements]]
      }
      Loop {
        set count [next_value]
        if {![string is integer -strict $count] || $count < 1} {
          fail "loop count '$count' at [here $start]"
        }
        lappend statements [list Loop $count [parse_statements]]
      }
      default {
        fail "statement '$keyword' at [here $start] is not read here"
      }
    }
  }
  expect_mark "\}"
  return $statements
}

# Top-level blocks
set version [next_name]
if {$version ne "STIL" || [next_value] ne "1.0"} {
  fail "the file does not begin with STIL 1.0"
}
expect_mark ";"
set patterns_run {}
set bursts [dict create]
set chain_names {}
while {$cursor < $token_count} {
  set token [next_token]
  if {[lindex $token 0] eq "note"} {
    continue
  }
  set start [expr {$cursor - 1}]
  set block [lindex $token 1]
  switch -- $block {
    Header {
      skip_block
    }
    Signals {
      expect_mark "\{"
      while {![at_mark "\}"]} {
        set name [next_name]
        set direction [next_name]
        if {$direction ni {In Out}} {
          fail "signal $name at [here] is $direction, and only In and Out are read here"
        }
        set signal_index($name) [llength $signal_names]
        set signal_direction($name) [string tolower $direction]
        lappend signal_names $name
        if {[at_mark "\{"]} {
          expect_mark "\{"
          while {![at_mark "\}"]} {
            set attribute [next_name]
            if {$attribute ni {ScanIn ScanOut}} {
              fail "signal attribute $attribute at [here] is not read here"
            }
            expect_mark ";"
          }
          expect_mark "\}"
        } else {
          expect_mark ";"
        }
      }
      expect_mark "\}"
    }
    SignalGroups {
      if {![at_mark "\{"]} {
        fail "named signal groups at [here $start] are not read here"
      }
      expect_mark "\{"
      while {![at_mark "\}"]} {
        set name [next_name]
        expect_mark "="
        set token [next_token]
        if {[lindex $token 0] ne "expression"} {
          fail "group $name at [here] has no quoted expression"
        }
        set groups($name) [group_members [lindex $token 1]]
        if {[at_mark "\{"]} {
          skip_block
        } else {
          expect_mark ";"
        }
      }
      expect_mark "\}"
    }
    Timing {
      if {![at_mark "\{"]} {
        next_name
      }
      expect_mark "\{"
      while {![at_mark "\}"]} {
        if {[next_name] ne "WaveformTable"} {
          fail "only WaveformTable blocks are read in Timing, at [here]"
        }
        set table [next_name]
        expect_mark "\{"
        while {![at_mark "\}"]} {
          set keyword [next_name]
          switch -- $keyword {
            Period {
              set token [next_token]
              set period($table) [picoseconds [lindex $token 1]]
              expect_mark ";"
            }
            Waveforms {
              expect_mark "\{"
              while {![at_mark "\}"]} {
                set signals [members [next_name]]
                expect_mark "\{"
                while {![at_mark "\}"]} {
                  set characters [split [next_value] ""]
                  set events [lrepeat [llength $characters] {}]
                  expect_mark "\{"
                  while {![at_mark "\}"]} {
                    set time [picoseconds [lindex [next_token] 1]]
                    set kinds [split [next_value] "/"]
                    expect_mark ";"
                    if {[llength $kinds] == 1} {
                      set kinds [lrepeat [llength $characters] [lindex $kinds 0]]
                    }
                    if {[llength $kinds] != [llength $characters]} {
                      fail "events and waveform characters differ in number at [here]"
                    }
                    set index 0
                    foreach kind $kinds {
                      if {$kind ni {D U Z N P L H X T}} {
                        fail "event $kind at [here] is not read here"
                      }
                      lset events $index [concat [lindex $events $index] [list [list $time $kind]]]
                      incr index
                    }
                  }
                  expect_mark "\}"
                  foreach signal $signals {
                    foreach character $characters event_list $events {
                      if {[info exists waveform($table,$signal,$character)]} {
                        fail "$signal has waveform $character twice in table $table"
                      }
                      set waveform($table,$signal,$character) $event_list
                    }
                  }
                }
                expect_mark "\}"
              }
              expect_mark "\}"
            }
            default {
              fail "$keyword in table $table is not read here"
            }
          }
        }
        expect_mark "\}"
        if {![info exists period($table)]} {
          fail "table $table has no period"
        }
      }
      expect_mark "\}"
    }
    ScanStructures {
      if {![at_mark "\{"]} {
        next_name
      }
      expect_mark "\{"
      while {![at_mark "\}"]} {
        if {[next_name] ne "ScanChain"} {
          fail "only ScanChain blocks are read in ScanStructures, at [here]"
        }
        set chain [next_name]
        lappend chain_names $chain
        set chain_cells($chain) {}
        set chain_marks($chain) {}
        set chain_clocks($chain) {}
        expect_mark "\{"
        while {![at_mark "\}"]} {
          set token [next_token]
          if {[lindex $token 0] eq "note"} {
            continue
          }
          set keyword [lindex $token 1]
          switch -- $keyword {
            ScanLength - ScanInversion {
              set value [next_value]
              if {![string is integer -strict $value]} {
                fail "$keyword '$value' of $chain"
              }
              set chain_[string tolower [string range $keyword 4 end]]($chain) $value
              expect_mark ";"
            }
            ScanIn - ScanOut {
              set chain_[string tolower [string range $keyword 4 end]]($chain) [next_name]
              expect_mark ";"
            }
            ScanMasterClock {
              while {![at_mark ";"]} {
                lappend chain_clocks($chain) [next_name]
              }
              expect_mark ";"
            }
            ScanCells {
              set inverted 0
              while {![at_mark ";"]} {
                set name [next_name]
                if {$name eq "!"} {
                  set inverted 1
                  continue
                }
                lappend chain_cells($chain) $name
                lappend chain_marks($chain) $inverted
                set inverted 0
              }
              expect_mark ";"
            }
            default {
              fail "$keyword in $chain is not read here"
            }
          }
        }
        expect_mark "\}"
      }
      expect_mark "\}"
    }
    PatternBurst {
      set burst [next_name]
      expect_mark "\{"
      if {[next_name] ne "PatList"} {
        fail "burst $burst has no PatList"
      }
      expect_mark "\{"
      set list {}
      while {![at_mark "\}"]} {
        lappend list [next_name]
        expect_mark ";"
      }
      expect_mark "\}"
      expect_mark "\}"
      dict set bursts $burst $list
    }
    PatternExec {
      if {![at_mark "\{"]} {
        next_name
      }
      expect_mark "\{"
      while {![at_mark "\}"]} {
        set keyword [next_name]
        if {$keyword ne "PatternBurst"} {
          fail "$keyword in PatternExec is not read here"
        }
        lappend executed_bursts [next_name]
        expect_mark ";"
      }
      expect_mark "\}"
    }
    Procedures - MacroDefs {
      if {![at_mark "\{"]} {
        next_name
      }
      expect_mark "\{"
      while {![at_mark "\}"]} {
        set name [next_name]
        set kind [expr {$block eq "Procedures" ? "Call" : "Macro"}]
        set body($kind,$name) [parse_statements]
      }
      expect_mark "\}"
    }
    Pattern {
      set name [next_name]
      set body(Pattern,$name) [parse_statements]
    }
    default {
      fail "block '$block' at [here $start] is not read here"
    }
  }
}
if {![info exists executed_bursts]} {
  fail "the file has no PatternExec"
}
puts "stil_read: [llength $signal_names] signals, [llength [array names period]] waveform tables,\
      [llength $chain_names] chains"

# Check the chains
set problems 0
proc problem {message} {
  global problems
  puts "stil_read: FAIL, $message"
  incr problems
}

foreach chain $chain_names {
  foreach keyword {length in out inversion} {
    if {![info exists chain_${keyword}($chain)]} {
      fail "$chain has no Scan[string totitle $keyword]"
    }
  }
  if {$chain_length($chain) != [llength $chain_cells($chain)]} {
    problem "$chain ScanLength $chain_length($chain), but it lists [llength $chain_cells($chain)] ScanCells"
  }
  foreach {keyword direction} {in in out out} {
    set signal [set chain_${keyword}($chain)]
    if {![info exists signal_direction($signal)] || $signal_direction($signal) ne $direction} {
      problem "$chain Scan[string totitle $keyword] $signal is not an [string totitle $direction] signal"
    }
  }
  set chain_of_out($chain_out($chain)) $chain
  set chain_of_in($chain_in($chain)) $chain
}

# Compare the chains with the chain order of the layout
# Every scan flop of the block passes its bit on through QN, so every cell after the first
# must be marked inverted and a chain inverts exactly when its flop count is odd.
if {$chain_order ne ""} {
  if {![file exists $chain_order] || [file size $chain_order] == 0} {
    fail "$chain_order is missing or empty"
  }
  puts "stil_read: comparing the chains with $chain_order"
  set input [open $chain_order]
  while {[gets $input line] >= 0} {
    if {[string match "#*" $line] || [llength $line] < 5} {
      continue
    }
    lassign $line number position instance clock edge
    if {$edge ne "latch"} {
      lappend order($number) [list $position $instance $clock]
    }
  }
  close $input
  if {[array size order] != [llength $chain_names]} {
    problem "the chain order has [array size order] chains and the file [llength $chain_names]"
  }
  foreach number [lsort -integer [array names order]] {
    set port "scan_in\[$number\]"
    if {![info exists chain_of_in($port)]} {
      problem "no chain of the file starts at $port"
      continue
    }
    set chain $chain_of_in($port)
    set flops [lsort -integer -index 0 $order($number)]
    set count [llength $flops]
    if {$chain_out($chain) ne "scan_out\[$number\]"} {
      problem "$chain ends at $chain_out($chain), but chain $number of the chain order ends at scan_out\[$number\]"
    }
    if {$chain_length($chain) != $count} {
      problem "$chain ScanLength $chain_length($chain), but the chain order has $count flops on chain $number"
    }
    set names [lmap flop $flops {lindex $flop 1}]
    if {$names ne $chain_cells($chain)} {
      set index 0
      foreach expected $names found $chain_cells($chain) {
        if {$expected ne $found} {
          break
        }
        incr index
      }
      problem "$chain ScanCells differ from chain $number of the chain order from cell $index on"
    }
    set marks [concat 0 [lrepeat [expr {$count - 1}] 1]]
    if {[llength $chain_marks($chain)] == $count && $chain_marks($chain) ne $marks} {
      problem "$chain ScanCells do not mark every cell after the first inverted"
    }
    if {$chain_inversion($chain) != $count % 2} {
      problem "$chain ScanInversion $chain_inversion($chain), but $count flops invert [expr {$count % 2}] times"
    }
    set clocks [lsort -unique [lmap flop $flops {lindex $flop 2}]]
    if {[lsort $chain_clocks($chain)] ne $clocks} {
      problem "$chain ScanMasterClock [lsort $chain_clocks($chain)], but its flops are on $clocks"
    }
  }
}
if {$problems > 0} {
  fail "$problems problems in the scan structures"
}
if {[llength $chain_names] > 0} {
  puts "stil_read: [llength $chain_names] chains agree"
} else {
  puts "stil_read: the file has no scan chains"
}

# Write the vectors
# The header lists the signals. Each cycle line "p PERIOD" is followed by the drives
# "d TIME SIGNAL VALUE" and the strobes "e TIME SIGNAL VALUE NAME" in time order, and "n TEXT"
# lines carry the pattern's annotations. A strobe names its scan cell in a shift and the
# label of its vector elsewhere.
file mkdir [file dirname $vector_file]
set output [open $vector_file w]
puts $output "signals [llength $signal_names]"
foreach name $signal_names {
  puts $output "s $signal_index($name) $signal_direction($name) $name"
}

set table ""
set table_changed 0
set cycles 0
set strobes 0
set parameters [dict create]
set shift_iteration -1
array set dynamic {}
array set changed {}

proc run_statements {statements context} {
  global table table_changed output body
  foreach statement $statements {
    set kind [lindex $statement 0]
    switch -- $kind {
      Ann {
        if {$context eq "Pattern"} {
          puts $output "n [string map {"\n" " "} [lindex $statement 1]]"
        }
      }
      W {
        set name [lindex $statement 1]
        if {![info exists ::period($name)]} {
          fail "waveform table $name is not defined"
        }
        if {$name ne $table} {
          set table $name
          set table_changed 1
        }
      }
      C {
        assign [lindex $statement 1]
      }
      V {
        assign [lindex $statement 1]
        emit_cycle [lindex $statement 2]
      }
      Call - Macro {
        lassign $statement kind name arguments
        if {![info exists body($kind,$name)]} {
          fail "[expr {$kind eq "Call" ? "procedure" : "macro"}] $name is not defined"
        }
        set saved $::parameters
        set ::parameters [dict create]
        foreach assignment $arguments {
          lassign $assignment signals data
          set width [llength $signals]
          if {[string length $data] % $width != 0} {
            fail "data of [string length $data] characters do not fill $width signals in a call of $name"
          }
          set index 0
          foreach signal $signals {
            set column ""
            for {set place $index} {$place < [string length $data]} {incr place $width} {
              append column [string index $data $place]
            }
            dict append ::parameters $signal $column
            incr index
          }
        }
        run_statements $body($kind,$name) $kind
        dict for {signal left} $::parameters {
          if {$left ne ""} {
            fail "[string length $left] characters of $signal are left after $name"
          }
        }
        set ::parameters $saved
      }
      Shift {
        run_shift [lindex $statement 1]
      }
      Loop {
        lassign $statement kind count inner
        for {set index 0} {$index < $count} {incr index} {
          run_statements $inner $context
        }
      }
    }
  }
}

# Repeat a shift body until its data are used up
proc run_shift {statements} {
  global parameters chain_of_in chain_of_out chain_length
  set lengths {}
  foreach statement $statements {
    if {[lindex $statement 0] ne "V"} {
      continue
    }
    foreach assignment [lindex $statement 1] {
      lassign $assignment signals data
      foreach signal $signals character [split $data ""] {
        if {$character eq "#"} {
          if {![dict exists $parameters $signal]} {
            fail "the shift takes data of $signal, and the call gives none"
          }
          dict set lengths $signal [string length [dict get $parameters $signal]]
        }
      }
    }
  }
  set counts [lsort -unique [dict values $lengths]]
  if {[llength $counts] != 1} {
    fail "the shift data differ in length ($counts), which is not read here"
  }
  dict for {signal count} $lengths {
    foreach array {chain_of_in chain_of_out} {
      if {[info exists ${array}($signal)]} {
        set chain [set ${array}($signal)]
        if {$count < $chain_length($chain)} {
          fail "$chain needs $chain_length($chain) shift cycles, and the call gives $count"
        }
      }
    }
  }
  for {set ::shift_iteration 0} {$::shift_iteration < $counts} {incr ::shift_iteration} {
    run_statements $statements Shift
  }
  set ::shift_iteration -1
}

# Take the waveform characters of an assignment
proc assign {assignments} {
  global parameters wfc changed
  foreach assignment $assignments {
    lassign $assignment signals data
    if {[string length $data] != [llength $signals]} {
      fail "[string length $data] characters for [llength $signals] signals"
    }
    foreach signal $signals character [split $data ""] {
      if {$character eq "#"} {
        set left ""
        if {[dict exists $parameters $signal]} {
          set left [dict get $parameters $signal]
        }
        if {$left eq ""} {
          fail "no data left for $signal"
        }
        set character [string index $left 0]
        dict set parameters $signal [string range $left 1 end]
      }
      set wfc($signal) $character
      set changed($signal) 1
    }
  }
}

# Write one cycle
# Only signals whose character changed, or whose waveform has more than one drive or a
# strobe, need a look, unless the table changed.
proc emit_cycle {label} {
  global table table_changed period waveform wfc changed dynamic driven output signal_names signal_index
  global cycles strobes shift_iteration chain_of_out chain_length chain_cells
  if {$table eq ""} {
    fail "a vector comes before any W statement"
  }
  if {$table_changed} {
    set signals [array names wfc]
    set table_changed 0
  } else {
    set signals [lsort -unique [concat [array names changed] [array names dynamic]]]
  }
  array unset changed
  set events {}
  foreach signal $signals {
    set character $wfc($signal)
    if {![info exists waveform($table,$signal,$character)]} {
      fail "$signal has no waveform $character in table $table"
    }
    set moving 0
    set drives 0
    foreach event $waveform($table,$signal,$character) {
      lassign $event time kind
      switch -- $kind {
        D - U - Z - N {
          if {[incr drives] > 1} {
            set moving 1
          }
          set value [dict get {D 0 U 1 Z z N x} $kind]
          if {![info exists driven($signal)] || $driven($signal) ne $value} {
            lappend events [list [expr {2 * $time + 1}] "d $time $signal_index($signal) $value"]
            set driven($signal) $value
          }
        }
        L - H - T {
          set moving 1
          set cell [expr {$label eq "" ? "-" : $label}]
          if {$shift_iteration >= 0 && [info exists chain_of_out($signal)]} {
            set chain $chain_of_out($signal)
            set index [expr {$chain_length($chain) - 1 - $shift_iteration}]
            if {$index >= 0} {
              set cell [lindex $chain_cells($chain) $index]
            }
          }
          set value [dict get {L 0 H 1 T z} $kind]
          lappend events [list [expr {2 * $time}] "e $time $signal_index($signal) $value $cell"]
          incr strobes
        }
      }
    }
    if {$moving} {
      set dynamic($signal) 1
    } else {
      unset -nocomplain dynamic($signal)
    }
  }
  puts $output "p $period($table)"
  foreach event [lsort -integer -index 0 $events] {
    puts $output [lindex $event 1]
  }
  incr cycles
}

foreach burst $executed_bursts {
  if {![dict exists $bursts $burst]} {
    fail "pattern burst $burst is not defined"
  }
  foreach pattern [dict get $bursts $burst] {
    if {![info exists body(Pattern,$pattern)]} {
      fail "pattern $pattern is not defined"
    }
    puts "stil_read: expanding pattern $pattern"
    puts $output "n pattern $pattern"
    run_statements $body(Pattern,$pattern) Pattern
  }
}
puts $output "end $cycles $strobes"
close $output
puts "stil_read: $cycles cycles, $strobes strobes in $vector_file"
