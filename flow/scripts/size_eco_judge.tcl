# ============================================================================
# size_eco_judge.tcl  Transition misses of a written block, in a fresh session
# ============================================================================
# Run by route_size_eco.tcl in a child session, since the repair session's
# own timer read variant v16's place23954/A under the repair's 76 ps limit
# after the first pass, while a fresh session on the same database and
# extraction read 81.0 ps, as sign-off did (runs/r17_clock_opens.rst).
# Reads JUDGE_ODB with the flow's libraries of each corner, JUDGE_SPEF at
# each corner and JUDGE_SDC, and writes JUDGE_OUT:
#   driver <cell> <worst slew at its loads, ps> <1 for a clock net>
#   for every driver of a pin over JUDGE_SIGNAL_LIMIT (signal inputs) or
#   JUDGE_CLOCK_LIMIT (clock pins), and last
#   summary <signal pins over 80 ps> <clock pins over 50 ps> <setup ps> <hold ps>

source [file join $::env(SCRIPTS_DIR) util.tcl]
source [file join $::env(SCRIPTS_DIR) read_liberty.tcl]
read_db $::env(JUDGE_ODB)
source [file join [file dirname [file normalize [info script]]] net_names.tcl]
pcu_unique_net_names
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(JUDGE_SPEF)
}
read_sdc $::env(JUDGE_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [file normalize [info script]]] slew_scan.tcl]
set handle  [open $::env(JUDGE_OUT) w]
set drivers [dict create]
lassign [pcu_slew_scan $::env(JUDGE_SIGNAL_LIMIT) $::env(JUDGE_CLOCK_LIMIT)] signal clock pins
foreach entry $pins {
  lassign $entry pin slew clocked
  # The timer's name of a bus net differs from the database's escaped one,
  # so the net is taken through the timer's own handle
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL}} {
    set db_net [sta::sta_to_db_net [lindex $net 0]]
  } else {
    # An output port: the timer gives its top-level pin no net (NULL), so
    # the net comes through the database's terminal
    set port  [get_property $pin full_name]
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 970 "size_eco_judge: no net for $port at [format %.1f $slew] ps"
    }
    set db_net [$bterm getNet]
    if {[$db_net getFirstOutput] eq "NULL"} {
      utl::error FLW 971 "size_eco_judge: no driver cell for the port $port at [format %.1f $slew] ps"
    }
  }
  if {$db_net eq "NULL" || [$db_net getFirstOutput] eq "NULL"} {
    continue
  }
  set name [[[$db_net getFirstOutput] getInst] getName]
  if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 0] < $slew} {
    dict set drivers $name [list $slew $clocked]
  }
}
dict for {name entry} $drivers {
  puts $handle [join [list driver $name {*}$entry] "\t"]
}
puts $handle [join [list summary $signal $clock \
  [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] \
  [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]] "\t"]
close $handle
