# ============================================================================
# clock_tree.tcl  Clock nets from the clock ports to the sinks
# ============================================================================

# A tree cell passes the clock on: buffers, inverters and clock gates. Any
# other clock pin is a sink.
proc tree_output {iterm} {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
    return [[$inst findITerm Y] getNet]
  }
  if {[string match ICG* $master] && $pin eq "CLK"} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

# Every clock net as {port net upper}, where an upper net drives another
# tree cell and a leaf net drives sinks only
proc clock_tree_nets {block} {
  set nets {}
  foreach port {core_clk ring_clk} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue] > 0} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set upper 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set next [tree_output $iterm]
        if {$next ne "" && $next ne "NULL"} {
          set upper 1
          lappend queue $next
        }
      }
      lappend nets [list $port $net $upper]
    }
  }
  return $nets
}
