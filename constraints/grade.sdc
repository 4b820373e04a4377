# Limmat-DCS speed grades

# Core period and core-clock port budgets of each grade, in ps
# The 1 GHz grade keeps each core-clock budget's share of the period at 850 MHz, as the
# specification rounds it. The AHB-Lite, scan and TAP budgets do not depend on the grade.
set speed_grades {
  850mhz {period 1176 initiator 450 egress 470 pass_through 425}
  1ghz   {period 1000 initiator 383 egress 400 pass_through 361}
}

# Select the grade
# Sign-off sets SPEED_GRADE for each mode, and the flow exports it. A session without it
# stops here rather than take a grade by default.
if {[info exists ::SPEED_GRADE]} {
  set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  error "SPEED_GRADE is not set: give 850mhz or 1ghz"
}
if {![dict exists $speed_grades $speed_grade]} {
  error "SPEED_GRADE $speed_grade is not one of [dict keys $speed_grades]"
}
set core_period [dict get $speed_grades $speed_grade period]
set initiator_budget [dict get $speed_grades $speed_grade initiator]
set egress_budget [dict get $speed_grades $speed_grade egress]
set pass_through_budget [dict get $speed_grades $speed_grade pass_through]
