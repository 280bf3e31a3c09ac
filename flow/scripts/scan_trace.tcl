# ============================================================================
# scan_trace.tcl  Scan chain and clock tracing through buffers
# ============================================================================
# Shared by the stitching (scan_stitch.tcl), the tree stage's chain ends
# (cts_post.tcl), the floorplan rules (flow/checks/floorplan_rules.tcl) and
# the scan chain view (flow/views/scan_chains.tcl).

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

# Source of a net behind port buffers, repeaters and inverters: a port name,
# an instance, or nothing
proc scan_trace_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A first stage samples a reset port or a flip-flop of the other clock. It
# must not end a chain, because its output may be metastable.
proc scan_trace_first_stage {inst} {
  set source [scan_trace_source [[$inst findITerm D] getNet]]
  if {$source in {core_rst_n ring_rst_n}} {
    return 1
  }
  if {![string match *_p_odb__dbInst $source] || ![string match SDFH* [[$source getMaster] getName]]} {
    return 0
  }
  return [expr {[scan_trace_clock_port [[$source findITerm CLK] getNet]] ne
                [scan_trace_clock_port [[$inst findITerm CLK] getNet]]}]
}
