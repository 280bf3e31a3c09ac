# ============================================================================
# size_eco_access.tcl  Pins whose access moves, in a fresh session
# ============================================================================
# Run by route_size_eco.tcl in a child session before each of the repair's
# detailed routes, on the block as that route will start from it (ACCESS_ODB,
# written before the pin-access catalog is cleared). The detailed router
# reads a block's terminals once a session (flow/scripts/clock_route.tcl),
# so the router's pin access runs here and not in the repair's session.
#
# The repair's router computes every pin's access afresh, and a cell that
# the repair did not touch can get other access points than the flow's
# detailed routing gave it, where a neighbour took another master. Its
# existing wire then meets the pin where the router offers no access point,
# and the router stops (DRT-1231, "Pin ... does not have access point"):
# release run r18, at u_output.out_key_b[117]$_SDFF_PN0_/SE, which the
# repair had not touched, in its first search-and-repair round. Once
# stopped, the router cannot route again in the same session: a second
# try there crashed in r18, and in its next try left 316 markers through
# 20 rounds.
#
# This session records each pin's preferred access points, clears the
# catalog (access_catalog.tcl), sets the upper clock wire aside as the
# repair's routing does, runs the router's pin access and writes ACCESS_OUT:
#   pin <cell/pin> <points before> <points after>
#                   for each pin on a wired signal net whose preferred access
#                   points changed, or which had none recorded and has some
#                   now ("x y layer" in the cell's frame)
#   net <name>      for each net of those pins
#   summary <pins compared> <pins changed> <pins not recorded> <nets>
# A pin without preferred access points before and after (the memories'
# pins) counts as unchanged.

source [file join $::env(SCRIPTS_DIR) util.tcl]
read_db $::env(ACCESS_ODB)
set scripts [file dirname [file normalize [info script]]]
source [file join $scripts access_catalog.tcl]
set ::env(CLOCK_ROUTE_PASS) procs
source [file join $scripts clock_route.tcl]
cr_init

set before [pcu_pref_points]
pcu_clear_access
cr_set_aside [cr_upper_nets]
pin_access

set block    [ord::get_db_block]
set compared 0
set changed  0
set missing  0
set nets     [dict create]
set moved    {}
dict for {key old} $before {
  set slash [string last / $key]
  set inst  [$block findInst [string range $key 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $key [expr {$slash + 1}] end]]
  # The upper clock nets keep their wire, set aside as special
  if {[[$iterm getNet] isSpecial]} {
    continue
  }
  set new {}
  foreach access [$iterm getPrefAccessPoints] {
    lappend new "[join [$access getPoint]] [[$access getLayer] getName]"
  }
  incr compared
  set new [lsort $new]
  if {$new eq $old} {
    continue
  }
  if {[llength $old] == 0} {
    incr missing
  } else {
    incr changed
  }
  dict set nets [[$iterm getNet] getName] 1
  lappend moved [join [list pin $key $old $new] "\t"]
}
set handle [open $::env(ACCESS_OUT) w]
foreach line $moved {
  puts $handle $line
}
foreach name [dict keys $nets] {
  puts $handle "net\t$name"
}
puts $handle [join [list summary $compared $changed $missing [dict size $nets]] "\t"]
close $handle
