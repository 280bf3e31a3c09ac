# ============================================================================
# size_eco_trial.tcl  A trial of the repair's detailed route, in a fresh session
# ============================================================================
# Run by route_size_eco.tcl before each of the repair's detailed routes, on
# the block as that route will start from it (TRIAL_ODB). The detailed
# router can stop with DRT-1231 ("Pin ... does not have access point") on a
# cell that the repair did not touch: release run r18 stopped so at
# u_output.out_key_b[117]$_SDFF_PN0_/SE in its first search-and-repair
# round. That pin's existing wire ends on the pin's M2 shape at
# x = 174.420 um, on a routing-cell line (570 dbu) where that round's
# worker box ended, while the pin's access point lies 9 nm beyond it, so
# the worker that holds the wire's end holds no access point of the pin.
# Which pins meet that depends on where the router works in each round, so
# it is found by routing. Once stopped, the router cannot route again in the
# same session: a second try there crashed in r18, and in its next try kept
# 316 markers through 20 rounds.
#
# This session takes off the wires of the nets in TRIAL_NETS (one name a
# line), clears the pin-access catalog (access_catalog.tcl), sets the upper
# clock wire aside as the repair's routing does, runs the detailed router
# with the arguments in TRIAL_ARGS (a Tcl list) and writes TRIAL_OUT:
#   pin <cell/pin>  for each pin named by DRT-1231, if the router stopped
#   verdict stopped|routed
# Nothing is written back: the repair's session routes the same block the
# same way once a trial has routed it.

source [file join $::env(SCRIPTS_DIR) util.tcl]
read_db $::env(TRIAL_ODB)
set scripts [file dirname [file normalize [info script]]]
source [file join $scripts access_catalog.tcl]
set ::env(CLOCK_ROUTE_PASS) procs
source [file join $scripts clock_route.tcl]
cr_init

set handle [open $::env(TRIAL_NETS)]
set names  [split [string trim [read $handle]] "\n"]
close $handle
pcu_take_off_wires $names
pcu_clear_access
cr_set_aside [pcu_require_upper_wire "routing trial"]
utl::teeStringBegin
set failed [catch {detailed_route {*}$::env(TRIAL_ARGS)} message]
set output [utl::teeStringEnd]

set handle [open $::env(TRIAL_OUT) w]
if {$failed} {
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    puts $handle "pin\t$pin"
  }
  puts $handle "verdict\tstopped"
} else {
  puts $handle "verdict\trouted"
}
close $handle
