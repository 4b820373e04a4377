# Clock arrival at the port registers, by interface
#
# Sign-off judges the skew at the port registers clock by clock. This report splits it by
# interface: for each, the registers that its inputs reach and that drive its outputs, and
# the one whose clock arrives furthest from the mean over all port registers of its clock.
# Arrivals are the router's timer at the slow corner, on the routed database with its SPEF,
# so they differ from sign-off's by its own extraction and delay calculation.
# scan_en is left out: it reaches every scan flop.

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(DESIGN_DIR)/layer_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set interfaces {
  initiators  clk  {init*}
  egress      clk  {egr_*}
  pass        clk  {dma_in* dma_out*}
  scan        clk  {scan_in* scan_out*}
  ahb         hclk {ahb_* hresetn}
  tap         tck  {tms tdi tdo trst_n}
}

# Clock pins of the registers at one interface's ports
proc port_clock_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        foreach end [get_fanout -from $port -endpoints_only -flat] {
          set clock_pin [get_pins -quiet [get_property [get_property $end instance] full_name]/CLK]
          if {$clock_pin ne ""} {
            lappend pins [get_full_name $clock_pin]
          }
        }
      } else {
        foreach start [get_fanin -to $port -startpoints_only -flat] {
          if {[get_property $start is_port]} {
            continue
          }
          lappend pins [get_full_name $start]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Registers on another clock (a test control behind the port logic) and clock gates, whose
# enables end paths too, are left out. A
# register on the falling edge is counted from that edge.
set arrivals [dict create]
set members [dict create]
foreach {name clock patterns} $interfaces {
  set period [get_property [get_clocks $clock] period]
  set kept {}
  foreach pin [port_clock_pins $patterns] {
    if {$clock ni [lmap c [get_property [get_pins $pin] clocks] {get_name $c}]} {
      continue
    }
    if {![regexp {^(DFF|SDF)} [get_property [get_property [get_pins $pin] instance] ref_name]]} {
      continue
    }
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival > $period / 2} {
      set arrival [expr {$arrival - $period / 2}]
    }
    dict set arrivals $clock $pin $arrival
    lappend kept $pin
  }
  dict set members $name $kept
}

foreach {name clock patterns} $interfaces {
  set values [dict values [dict get $arrivals $clock]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_pin ""
  foreach pin [dict get $members $name] {
    set offset [expr {[dict get $arrivals $clock $pin] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
  }
  puts [format "port_skew: %-10s %-4s %5d registers, worst %+6.1f ps from the mean %.1f ps at %s" \
    $name $clock [llength [dict get $members $name]] $worst $mean $worst_pin]

  # Report the interface's own spread about the clock's mean
  set offsets [lmap pin [dict get $members $name] {expr {[dict get $arrivals $clock $pin] - $mean}}]
  if {[llength $offsets] > 0} {
    set own [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set late [llength [lsearch -all -inline -regexp [lmap offset $offsets {expr {$offset > 0 ? 1 : 0}}] 1]]
    puts [format "port_skew: %-10s %-4s mean %+6.1f ps, %+6.1f to %+6.1f ps from the clock's mean, %d of %d after it" \
      $name $clock $own [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $late [llength $offsets]]
  }
}
