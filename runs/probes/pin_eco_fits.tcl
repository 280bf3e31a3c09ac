# ============================================================================
# pin_eco_fits.tcl  The in-place resize's pin test against a routed block
# ============================================================================
# Not a flow step. The stage 5_4_eco resizes a driver in place only where
# the new master's pins keep every contact of the wire's M1 pads
# (pin_eco_fits in flow/scripts/route_pin_eco.tcl). This probe reads
# PROBE_ODB (a routed block) and names, for the cell PROBE_CELL, the wire's
# landings on its pins and the verdict of the test for each larger drive of
# its function and threshold. It then gives the test a bad input, each
# landing moved 0.2 um right with its contacts, and prints FAIL unless the
# test refuses it. On release run r20's 6_final.odb with wire31942
# (BUFx10, SLVT): BUFx12 and BUFx16f and BUFx24 fit, BUFx12f is refused
# (its A pin loses the via's contact), and the bad input is refused.

source [file join [file dirname [info script]] common.tcl]
probe_require {PROBE_ODB PROBE_CELL}
read_db $::env(PROBE_ODB)
set ::env(PIN_ECO_PASS) procs
set ::env(RESULTS_DIR) [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] pin_eco_probe]
set ::env(NUM_CORES) 1
source [file join [file dirname [info script]] .. .. flow scripts route_pin_eco.tcl]
cr_init
set inst [[ord::get_db_block] findInst $::env(PROBE_CELL)]
if {$inst eq "NULL"} {
  puts "FAIL probe: no cell $::env(PROBE_CELL)"
  exit 1
}
set old      [$inst getMaster]
set landings [pin_eco_landings $inst]
if {[llength $landings] == 0} {
  puts "FAIL probe: the wire puts no M1 shape on the pins of $::env(PROBE_CELL)"
  exit 1
}
foreach landing $landings {
  puts "landing [lrange $landing 0 4] contacts [lindex $landing 6]"
}
foreach master [pin_eco_larger [$old getName]] {
  $inst swapMaster $master
  set why [pin_eco_fits $inst $landings]
  puts [format "%-22s %s" [$master getName] [expr {$why eq "" ? "fits" : "refused: $why"}]]
}
$inst swapMaster $old

set shift 200
set bad {}
foreach landing $landings {
  lassign $landing pin x0 y0 x1 y1 clearance contacts
  lappend bad [list $pin [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 $clearance \
    [lmap c $contacts {list [expr {[lindex $c 0] + $shift}] [lindex $c 1] [expr {[lindex $c 2] + $shift}] [lindex $c 3]}]]
}
set why [pin_eco_fits $inst $bad]
if {$why eq ""} {
  puts "FAIL probe: landings moved $shift dbu right pass the test"
  exit 1
}
puts "bad input refused: $why"
