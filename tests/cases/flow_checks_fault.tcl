foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
source flow/hooks/checks.tcl
set block [ord::get_db_block]
set missed 0

proc expect_failure {what script} {
  global missed
  if {[catch {uplevel 1 $script} message]} {
    puts "caught $what: $message"
  } else {
    puts "MISSED $what"
    incr missed
  }
}

# CONSTRAINT THAT MATCHES NOTHING
expect_failure "unmatched constraints" {
  flow_check_sdc_matches tests/cases/unmatched.sdc
}

# UNCONSTRAINED ENDPOINTS
# The same constraints leave every register without a clock.
expect_failure "unconstrained endpoints" {
  flow_check_setup
}

# UNCONNECTED SUPPLY
set cell [lindex [$block getInsts] end]
[$cell findITerm VDD] disconnect
expect_failure "an open supply pin" {
  flow_check_supplies
}

# OVERLAPPING MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [[lindex $macros 1] getOrigin] x y
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setOrigin $x $y
expect_failure "overlapping macros" {
  flow_check_macros
}

if {$missed > 0} {
  error "$missed checks passed a faulty floorplan"
}
puts "flow_checks_fault: 4 passed, 0 failed"
