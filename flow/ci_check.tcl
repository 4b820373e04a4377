# Checks after global placement

set failures 0
proc fail {message} {
  puts "ci_check: FAIL $message"
  incr ::failures
}

# Read design and constraints
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
puts "ci_check: reading $::env(FLOW_SDC_FILE)"
read_sdc $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]

# Check timed endpoints
if {![check_setup -verbose -unconstrained_endpoints]} {
  fail "unconstrained endpoints"
}

# Check that every register has a clock
# The spare flops are clocked by nothing until an ECO uses one, so they are passed by.
set unclocked {}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_g* [$inst getName]]} {
    continue
  }
  incr registers
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
    lappend unclocked [$inst getName]
  }
}
puts "ci_check: [llength $unclocked] of $registers registers and clock gates without a clock"
if {[llength $unclocked] > 0} {
  fail "unclocked registers: [lrange $unclocked 0 9]"
}

# Check the macros
# Each must be fixed, R0 or MY, inside the core, on the grid and clear of the others.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "ci_check: [llength $boxes] macros checked"

# Check supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open
    }
  }
}
if {$open > 0} {
  fail "$open supply pins are not on a supply net"
}
# Cells are not legal yet, so the grid is checked without their pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}
puts "ci_check: supply pins and grid checked"

if {$failures > 0} {
  puts "ci_check: $failures checks failed"
  exit 1
}
puts "ci_check: all checks passed"
