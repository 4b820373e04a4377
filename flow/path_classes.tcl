# Setup slack by path class

# Load one stage at the slow corner
# Before the tree the clocks are ideal; from the tree on they are propagated, and the port
# budgets count from the registers' mean arrival. The routed stage takes its extracted
# parasitics, the others the placement estimate.
set stage $::env(PATH_STAGE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
puts "path_classes: $stage, grade $::env(SPEED_GRADE), slow corner"

# Registers by unit
proc registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Worst path of each endpoint among paths of one kind
# Each query is a list of find_timing_paths options. An endpoint met by several queries keeps
# its worst slack.
proc class_slack {queries} {
  set worst [dict create]
  foreach query $queries {
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$query] {
      set slack [get_property $path slack]
      if {$slack eq "INF"} {
        continue
      }
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
        dict set worst $end [list $slack "[get_full_name [get_property $path startpoint]] to $end"]
      }
    }
  }
  return $worst
}

# Classes of the specification's known risks, then the ports and test logic
# Classes may share paths, since each is a kind of path rather than a set of endpoints. The
# forwarding loop is every path from the enqueue pipeline's registers and from the enqueue
# context read, through the tail choice, the link queue push and the buffer take.
set scheduler [registers u_scheduler.*]
set enqueue [registers u_enqueue.*]
set mbist [registers u_mbist.*]
set tap [registers u_tap.*]
set pass_through [registers u_passthru.*]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == ENA"]
set core_inputs {}
foreach port [all_inputs] {
  if {![string match dma_in* [get_full_name $port]] && [get_full_name $port] ni {clk hclk tck tms tdi trst_n}} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {![string match dma_out* [get_full_name $port]] && [get_full_name $port] ne "tdo"} {
    lappend core_outputs $port
  }
}
set classes [list \
  all          [list {}] \
  desc_read    [list [list -through [get_pins u_desc?.u_macro/rd_out*]]] \
  context_read [list [list -through [get_pins u_ctx_*.u_macro/rdata_out*] -to [registers u_alloc.*]]] \
  scheduler    [list [list -from $scheduler -to $scheduler]] \
  enqueue_loop [list [list -from $enqueue] [list -through [get_pins u_ctx_enq?.u_macro/rdata_out*]]] \
  ports        [list [list -from $core_inputs] [list -to $core_outputs]] \
  pass_through [list [list -from [get_ports dma_in*]] [list -to [get_ports dma_out*]] [list -to $pass_through]] \
  mbist        [list [list -from $mbist] [list -to $mbist]] \
  tap          [list [list -from [get_ports {tms tdi trst_n}]] [list -to [get_ports tdo]] [list -from $tap] [list -to $tap]] \
  gate_enable  [list [list -to $gate_enables]] \
]

# Report each class
foreach {class queries} $classes {
  set endpoints 0
  set failing 0
  set wns ""
  set tns 0.0
  set worst ""
  dict for {end figures} [class_slack $queries] {
    lassign $figures slack path
    incr endpoints
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
      set worst $path
    }
  }
  if {$endpoints == 0} {
    puts [format "path_classes: %-12s no timed endpoint" $class]
    continue
  }
  puts [format "path_classes: %-12s %6d endpoints, %5d failing, WNS %7.1f ps, TNS %9.1f ps, %s" \
    $class $endpoints $failing $wns $tns $worst]
}

# Write the worst paths
set report [file join $::env(REPORTS_DIR) path_classes_$stage.rpt]
report_checks -path_delay max -path_group clk -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
puts "path_classes: paths in $report"
