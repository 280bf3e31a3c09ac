# ============================================================================
# clock_wire_open.tcl  Upper clock net with a load moved off its wire
# ============================================================================
# Reads CHECK_ODB, runs the clock passes' connectivity check
# (cr_check_connected in flow/scripts/clock_route.tcl) on the upper clock
# nets listed in RESULTS_DIR/clock_route/upper.txt, then moves one load
# cell of the first such net without a port 5 um along its row, away from
# the stack that reaches its pin, and runs the check again. Prints "CONTROL pass" when the
# first run passed, "BAD NET name" for the changed net, and "FAULT fail"
# when the second run failed; the Makefile's target wants all three.

read_db $::env(CHECK_ODB)
set ::env(CLOCK_ROUTE_PASS) procs
set ::env(NUM_CORES) 1
source [file join [file dirname [info script]] .. .. flow scripts clock_route.tcl]
cr_init

set upper [cr_upper_nets]
if {[catch {cr_check_connected $upper control} message]} {
  puts "CONTROL fail: $message"
  exit 1
}
puts "CONTROL pass"

set moved ""
foreach net $upper {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set moved $iterm
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  puts "ERROR no upper clock net with a load"
  exit 1
}
set inst [$moved getInst]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 5 * [$::cr_block getDbUnitsPerMicron]}] $y
puts "BAD NET [[$moved getNet] getName] at [$inst getName]/[[$moved getMTerm] getName]"
if {[catch {cr_check_connected [list [$moved getNet]] fault} message]} {
  puts "FAULT fail: $message"
} else {
  puts "FAULT pass"
}
