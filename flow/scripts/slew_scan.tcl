# ============================================================================
# slew_scan.tcl  Transition at every pin of the timer's session
# ============================================================================
# Sourced by route_size_eco.tcl and size_eco_judge.tcl. pcu_slew_scan
# returns {signal clock pins}: the number of signal input pins over 80 ps
# and of clock pins over 50 ps (the specification's limits), and each pin
# over signal_limit (signal) or clock_limit (clock) as {pin slew clocked}.

proc pcu_slew_scan {signal_limit clock_limit} {
  set signal 0
  set clock  0
  set pins   {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set clocked [expr {[llength [get_property $pin clocks]] > 0}]
    if {$clocked && $slew > 50.0} {
      incr clock
    } elseif {!$clocked && [get_property $pin direction] eq "input" && $slew > 80.0} {
      incr signal
    }
    if {$slew > ($clocked ? $clock_limit : $signal_limit)} {
      lappend pins [list $pin $slew $clocked]
    }
  }
  return [list $signal $clock $pins]
}
