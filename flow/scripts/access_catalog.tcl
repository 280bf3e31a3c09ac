# ============================================================================
# access_catalog.tcl  The detailed router's pin-access catalog on a routed block
# ============================================================================
# Procedures for the routed-block repair (route_size_eco.tcl) and its
# trial sessions (size_eco_trial.tcl). The routed database keeps, for each
# cell, an index into access patterns stored on its master's pins, as the
# flow's detailed routing wrote them.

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

# The wires of the named nets are taken off; the nets keep their guides.
# A name that the block lacks stops the caller. Returns the count of wires
# taken off.
proc pcu_take_off_wires {names} {
  set block [ord::get_db_block]
  set taken 0
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name to take the wire off"
    }
    if {[pcu_wired_signal $net]} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  return $taken
}
