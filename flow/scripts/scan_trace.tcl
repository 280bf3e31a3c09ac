# ============================================================================
# scan_trace.tcl  Scan chain and clock tracing through buffers
# ============================================================================
# Shared by the stitching (scan_stitch.tcl), the floorplan rules
# (flow/checks/floorplan_rules.tcl) and the scan chain view
# (flow/views/scan_chains.tcl).

# The chain element behind a net: the scan input of a flip-flop or the data
# input of a lockup latch, through the port, hold and repair buffers, as
# {iterm net} with the net that reaches it, or nothing at the end of a chain
proc scan_trace_next {start} {
  set queue [list $start]
  for {set depth 0} {$depth < 16 && [llength $queue]} {incr depth} {
    set following {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        set pin    [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
          return [list $iterm $net]
        }
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} $master]} {
          lappend following [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set queue $following
  }
  return ""
}

# The clock port behind a clock net, through clock gates, tree buffers and
# inverters, or nothing
proc scan_trace_clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
