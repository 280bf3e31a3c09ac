# ============================================================================
# slew_scan.tcl  Transition at every pin of the timer's session
# ============================================================================
# Sourced by route_size_eco.tcl and size_eco_judge.tcl. pcu_slew_scan
# returns {signal clock pins}: the number of signal input pins and output
# ports over 80 ps and of clock pins over 50 ps (the specification's
# limits), and each pin or port over signal_limit (signal) or clock_limit
# (clock) as {pin slew clocked}.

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
  # Output ports, with the constraints' load: release run r18's sign-off
  # read ring_out_data[60] at 81.7 ps at SS, a port that this scan did not
  # read
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    # The port's own slew_max gave the falling edge alone in a probe on
    # r18's final block (69.5 ps against 81.7 ps rising); the top-level
    # pin gives the worse edge, as the timer's slew check does.
    set pin  [sta::find_pin [get_full_name $port]]
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > 80.0} {
      incr signal
    }
    if {$slew > $signal_limit} {
      lappend pins [list $pin $slew 0]
    }
  }
  return [list $signal $clock $pins]
}
