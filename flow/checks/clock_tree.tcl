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

# Every wire shape of a net as {layer length}, length in um along its longer
# side; vias are left out. An unrouted net gives an empty list.
proc clock_wire_shapes {net dbu} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set piece    [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        continue
      }
      lappend shapes [list [[$shape getTechLayer] getName] \
                           [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]]
    }
  }
  return $shapes
}
