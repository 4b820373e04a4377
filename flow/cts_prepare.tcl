# Clock tree preparation

# Estimate clock wires on M5
# The platform estimates every clock wire at 51 ohm/um, close to M2; the tree's trunks run on
# M5 to M7 at about 19 ohm/um, so the stock figure would size the tree for wires it never gets.
set_wire_rc -clock -layer M5

# Take the macros off the clock net
# The tree builder puts macros on a tree of their own, balanced apart from the registers, and
# clocks them far earlier. The twelve SRAMs are hung on the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match *clk [[$iterm getMTerm] getName]] && [$net getName] eq "clk"} {
      lappend ::macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts_prepare: [llength $::macro_clock_pins] macro clock pins taken off clk"
