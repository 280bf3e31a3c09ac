# ============================================================================
# upper_wire_bare.tcl  Upper clock net with its wire taken off
# ============================================================================
# Reads CHECK_ODB, runs the check that the routed-block repair and stage
# 5_4_eco make before each routing step (pcu_require_upper_wire in
# flow/scripts/access_catalog.tcl) on the upper clock nets listed in
# RESULTS_DIR/clock_route/upper.txt, then takes the wire off the first such
# net and runs the check again. Prints "CONTROL pass" when the first run
# passed, "BAD NET name" for the changed net, and "FAULT fail: FLW-0948"
# when the second run failed; the Makefile's target wants all three, and
# the check's error line must name that net alone.

read_db $::env(CHECK_ODB)
set ::env(CLOCK_ROUTE_PASS) procs
set ::env(NUM_CORES) 1
set scripts [file join [file dirname [info script]] .. .. flow scripts]
source [file join $scripts access_catalog.tcl]
source [file join $scripts clock_route.tcl]
cr_init

if {[catch {pcu_require_upper_wire control} nets]} {
  puts "CONTROL fail: $nets"
  exit 1
}
if {[llength $nets] == 0} {
  puts "CONTROL fail: no upper clock net"
  exit 1
}
puts "CONTROL pass ([llength $nets] upper clock nets with wire)"

set net [lindex $nets 0]
odb::dbWire_destroy [$net getWire]
puts "BAD NET [$net getName]"
if {[catch {pcu_require_upper_wire fault} message]} {
  puts "FAULT fail: $message"
} else {
  puts "FAULT pass"
}
