# ============================================================================
# access_catalog.tcl  The detailed router's pin access and guides on a routed block
# ============================================================================
# Procedures for the routed-block repair (route_size_eco.tcl) and its
# trial sessions (size_eco_trial.tcl). The routed database keeps, for each
# cell, an index into access patterns stored on its master's pins, as the
# flow's detailed routing wrote them, and each net's global-route guides.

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

# The upper clock nets (flow/scripts/clock_route.tcl, cr_upper_nets), as
# {with without}: those that have wire and those that have none.
proc pcu_upper_nets_by_wire {} {
  set with    {}
  set without {}
  foreach net [cr_upper_nets] {
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      lappend with $net
    } else {
      lappend without $net
    }
  }
  return [list $with $without]
}

# Every upper clock net listed in clock_route/upper.txt must be in the
# block and have its wire. The routed-block repair (route_size_eco.tcl),
# its trials (size_eco_trial.tcl) and stage 5_4_eco (route_pin_eco.tcl)
# set that wire aside as special wire for each detailed route and route
# the other nets around it, so an upper net without wire is routed by
# nobody: it would leave the stage open, or stop the router on the net's
# guides (DRT-0218). Stops with FLW-0948, naming each such net, and
# otherwise returns the upper nets.
proc pcu_require_upper_wire {label} {
  set handle [open [file join $::cr_work upper.txt]]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $names] == 0} {
    utl::error FLW 948 "$label: no upper clock net listed in clock_route/upper.txt"
  }
  set block [ord::get_db_block]
  set nets {}
  set bare {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend bare "$name (not in the block)"
    } elseif {[$net getWire] eq "NULL"} {
      lappend bare $name
    } else {
      lappend nets $net
    }
  }
  if {[llength $bare] > 0} {
    utl::error FLW 948 "$label: [llength $bare] of [llength $names] upper clock nets without wire: [join $bare {, }]"
  }
  return $nets
}

# Guides for a net that the incremental global router left without any:
# release run r18's repair had 7 of 225 new or touched nets so (three
# repeater nets and four hold-buffer nets, runs/r18_release.rst); the
# detailed router leaves such a net without wire, and the hold buffers'
# nets then stopped the stage (FLW-0961). Each pin's routing cell gets an
# M1 guide to M2, as the global router gives a pin, and the routing cells
# spanned by all pins get an M2 guide, an M2-to-M3 guide and an M3 guide,
# so that the detailed router may go anywhere within the pins' box on M2
# and M3. Returns the count of guides.
proc pcu_box_guides {net} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set grid  [$block getGCellGrid]
  set xs    [$grid getGridX]
  set ys    [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set die   [$block getDieArea]
  set cells {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend cells [list [expr {($cx - [lindex $xs 0]) / $step_x}] [expr {($cy - [lindex $ys 0]) / $step_y}]]
  }
  if {[llength $cells] < 2} {
    return 0
  }
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set rect  [odb::Rect]
  set count 0
  set x0 1e9
  set y0 1e9
  set x1 -1
  set y1 -1
  foreach cell [lsort -unique $cells] {
    lassign $cell ix iy
    set x0 [expr {min($x0, $ix)}]
    set y0 [expr {min($y0, $iy)}]
    set x1 [expr {max($x1, $ix)}]
    set y1 [expr {max($y1, $iy)}]
    $rect init [expr {[lindex $xs 0] + $ix * $step_x}] [expr {[lindex $ys 0] + $iy * $step_y}] \
      [expr {min([$die xMax], [lindex $xs 0] + ($ix + 1) * $step_x)}] \
      [expr {min([$die yMax], [lindex $ys 0] + ($iy + 1) * $step_y)}]
    [odb::dbGuide_create $net $m1 $m2 $rect 0] setIsConnectedToTerm 1
    incr count
  }
  $rect init [expr {[lindex $xs 0] + $x0 * $step_x}] [expr {[lindex $ys 0] + $y0 * $step_y}] \
    [expr {min([$die xMax], [lindex $xs 0] + ($x1 + 1) * $step_x)}] \
    [expr {min([$die yMax], [lindex $ys 0] + ($y1 + 1) * $step_y)}]
  foreach {layer via} [list $m2 $m2 $m2 $m3 $m3 $m3] {
    odb::dbGuide_create $net $layer $via $rect 0
    incr count
  }
  return $count
}
