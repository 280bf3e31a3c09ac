# ============================================================================
# access_catalog.tcl  The detailed router's pin-access catalog on a routed block
# ============================================================================
# Procedures for the routed-block repair (route_size_eco.tcl) and its
# child session (size_eco_access.tcl). The routed database keeps, for each
# cell, an index into access patterns stored on its master's pins, and for
# each pin of a cell its preferred access points, as the flow's detailed
# routing wrote them.

# The catalog is cleared, so that the router computes the access of every
# pin afresh, as on a placed block. Returns {highest index, master pins,
# port access points}. The repair's threshold swaps, resizing and new cells
# leave cells whose index does not match what their (new) master's pins
# hold; with that catalog in place the router crashed (signal 11 in
# dbITerm::setAccessPoint, from its write-back of access points) in
# release runs r18 and r18b. The router recomputed pin access for every
# unique cell in those runs anyway, so no shape changes.
proc pcu_clear_access {} {
  set block   [ord::get_db_block]
  set highest -1
  set masters [dict create]
  foreach inst [$block getInsts] {
    set index [$inst getPinAccessIdx]
    if {$index > $highest} {
      set highest $index
    }
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  set pins 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $highest} {incr index} {
          $mpin clearPinAccess $index
        }
        incr pins
      }
    }
  }
  # The ports' access points belong to the block; those of the masters'
  # pins went with clearPinAccess, so the list is read after it.
  set ports 0
  foreach access [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access
    incr ports
  }
  return [list $highest $pins $ports]
}

# Signal nets with a wire, as the router sees them: not special, not supply
proc pcu_wired_signal {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
                && [$net getWire] ne "NULL"}]
}

# The preferred access points of every cell pin on a wired signal net, as a
# dict from "cell/pin" to a sorted list of "x y layer" in the cell's own
# frame. Read before the catalog is cleared, whose access points the pins'
# entries name.
proc pcu_pref_points {} {
  set points [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![pcu_wired_signal [$iterm getNet]]} {
        continue
      }
      set list {}
      foreach access [$iterm getPrefAccessPoints] {
        lappend list "[join [$access getPoint]] [[$access getLayer] getName]"
      }
      dict set points "[$inst getName]/[[$iterm getMTerm] getName]" [lsort $list]
    }
  }
  return $points
}
