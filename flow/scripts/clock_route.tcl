# ============================================================================
# clock_route.tcl  Upper clock nets routed on M6 and M7 before the signals
# ============================================================================
# Run by the Makefile's route stage before the flow's detailed routing,
# once for each pass in CLOCK_ROUTE_PASS, each in a session of its own,
# since the detailed router reads a block's terminals only once a session.
# Every clock net above the leaves must run on M6 and M7, with only a via
# stack down to each cell pin (PCU Design Specification, section 9.1).
# Routed with the signals, the detailed router joins close pins and reaches
# access points on M2 to M5 instead (runs/r13_clock_layers.rst), and held to
# M6 and M7 it builds no stack below them. So the upper nets are routed
# first, by the same router, and written as fixed wire, which the flow's
# detailed routing keeps and routes the signals around:
#
#   access  The router's access points of every pin.
#   stacks  Each pin of an upper net goes to a net of its own whose other
#           terminal is a pad on M6, on the M6 track and M5 column nearest
#           the pin's access point that are clear of the supply straps and
#           of other pads. The router joins pin and pad on M2 to M6. The
#           pass runs twice: the second time each pad sits over the point
#           where the router entered the pin in the first, since it takes
#           other access points than its preferred ones on long pins. Each
#           stack is then kept as a wire without a net, and its M6 shapes
#           become a terminal of the upper net.
#   upper   Each upper net, its pins replaced by those terminals, is routed
#           on M6 and M7 alone, with its double spacing rule.
#   merge   Each upper net gets its pads (as fixed M6 wire, first, so that
#           the router reads the whole net as fixed), its upper wire, its
#           stacks and its pins back, and every other net its guides back.
#           For the flow's detailed routing the merged wire is set aside as
#           a wire without a net, and the net carries the same shapes as
#           special wire: with a fixed or routed net in the block, the
#           router takes its first rounds as repairs and cannot route the
#           unrouted nets across its workers (DRT-0255 on 246 nets, variant
#           v15 on r14's global route).
#   restore POST_DETAIL_ROUTE_TCL of that routing: the special wire goes and
#           each upper net gets its merged wire back.
#
# Databases and lists go to RESULTS_DIR/clock_route; the merge writes
# 5_1_grt.odb there for the flow's detailed routing. Figures go to the log
# as "clock_route:" lines, and a failed pass stops the stage.

# Sourced inside a procedure as a hook, so shared names take '::'
set ::cr_dir [file dirname [file normalize [info script]]]
source [file join $::cr_dir .. checks clock_tree.tcl]

# The restore pass runs in the detailed routing session, whose results
# folder is this one
if {$::env(CLOCK_ROUTE_PASS) eq "restore"} {
  set ::cr_work $::env(RESULTS_DIR)
} else {
  set ::cr_work [file join $::env(RESULTS_DIR) clock_route]
}
file mkdir $::cr_work

# Pads: an M6 track-wide box along the track, longer than the layer's
# minimum area needs (0.0021875 um2 at 0.032 um is 0.068 um)
set ::cr_pad_half   40
set ::cr_pad_width  32
# Clearance of a pad from another net's pad end to end along a track, and
# from a supply shape on M6 (twice the layer's end-of-line spacing)
set ::cr_pad_gap    72
# Clearance of a stack's M5 column from a supply strap on M5 (the strap's
# width-table spacing of 0.072 um, plus half a wire)
set ::cr_m5_gap     84
# Search window round a pin for the pad, and the wider one for a pin under
# a supply strap on M5
set ::cr_reach_x    {240 640}
set ::cr_reach_y    160
# The points of a pin are tried in their order, the router's entry first:
# a later point's cost starts above any cost within the reach. With a step
# of 8 dbu a preferred access point 0.1 to 0.15 um from the entry won on a
# pad over the first's entry, and the router, which entered where it had
# before, ran 0.111 to 0.135 um on M4 at 14 pins (release run r14's global
# route, second round; runs/r16_clock_straps.rst).
set ::cr_rank_step  [expr {2 * [lindex $::cr_reach_x end] + $::cr_reach_y + 1}]

proc cr_report {text} {
  utl::report "clock_route: $text"
}

proc cr_fail {text} {
  utl::error FLW 931 "clock_route: $text"
}

# Track pattern of a layer as {origin pitch count}, in database units
proc cr_tracks {layer axis} {
  set grid [$::cr_block findTrackGrid [$::cr_tech findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count pitch
  } else {
    lassign [$grid getGridPatternY 0] origin count pitch
  }
  return [list $origin $pitch $count]
}

# Tracks within reach of a coordinate, nearest first
proc cr_near {pattern centre reach} {
  lassign $pattern origin pitch count
  set first [expr {max(0, int(ceil(double($centre - $reach - $origin) / $pitch)))}]
  set last  [expr {min($count - 1, int(floor(double($centre + $reach - $origin) / $pitch)))}]
  set near {}
  for {set i $first} {$i <= $last} {incr i} {
    set t [expr {$origin + $i * $pitch}]
    lappend near [list [expr {abs($t - $centre)}] $t]
  }
  return [lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}]
}

# ----------------------------------------------------------------------------
# Supply shapes on M5 and M6
# ----------------------------------------------------------------------------

# Boxes as {x0 y0 x1 y1}, kept in 2 um columns for the search
proc cr_bin_add {var box} {
  upvar #0 $var bins
  lassign $box x0 y0 x1 y1
  for {set b [expr {$x0 / 2000}]} {$b <= $x1 / 2000} {incr b} {
    lappend bins($b) $box
  }
}

proc cr_bin_hits {var box gap} {
  upvar #0 $var bins
  lassign $box x0 y0 x1 y1
  for {set b [expr {($x0 - $gap) / 2000}]} {$b <= ($x1 + $gap) / 2000} {incr b} {
    if {![info exists bins($b)]} {
      continue
    }
    foreach other $bins($b) {
      lassign $other u0 v0 u1 v1
      if {$u0 < $x1 + $gap && $x0 < $u1 + $gap && $v0 < $y1 + $gap && $y0 < $v1 + $gap} {
        return 1
      }
    }
  }
  return 0
}

proc cr_supply_shapes {} {
  array unset ::cr_m5_supply
  array unset ::cr_m6_supply
  array set ::cr_m5_supply {}
  array set ::cr_m6_supply {}
  set m5 0
  set m6 0
  foreach net [$::cr_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        if {"M5" in $layers} {
          cr_bin_add ::cr_m5_supply $box
          incr m5
        }
        if {"M6" in $layers} {
          cr_bin_add ::cr_m6_supply $box
          incr m6
        }
      }
    }
  }
  cr_report "supply shapes: $m5 on M5, $m6 on M6"
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

# The pad of a pin: the nearest (M5 column, M6 track) whose pad and column
# stay clear of the supply and whose pad of other pads, with the vertical
# distance counted double, since the stack reaches along the pin on M1.
proc cr_place_pad {iterm} {
  set points [cr_access_points $iterm]
  foreach reach $::cr_reach_x {
    set placed [cr_place_pad_within $points $reach]
    if {$placed ne ""} {
      return $placed
    }
  }
  return ""
}

# The pin's preferred access points of the detailed router (pass access),
# in block coordinates; the pin's centre where it has none
proc cr_access_points {iterm} {
  set inst   [$iterm getInst]
  set bbox   [$inst getBBox]
  set points {}
  # Where the router entered the pin in the first round of this pass
  set key "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[info exists ::cr_entered($key)]} {
    lappend points $::cr_entered($key)
  }
  foreach access [$iterm getPrefAccessPoints] {
    # The router keeps an access point in the oriented instance, from its
    # lower left corner
    lassign [$access getPoint] x y
    set point [list [expr {[$bbox xMin] + $x}] [expr {[$bbox yMin] + $y}]]
    set box   [$iterm getBBox]
    if {[lindex $point 0] < [$box xMin] || [lindex $point 0] > [$box xMax] ||
        [lindex $point 1] < [$box yMin] || [lindex $point 1] > [$box yMax]} {
      cr_fail "access point $point off [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {$point ni $points} {
      lappend points $point
    }
  }
  if {[llength $points] == 0} {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr ::cr_no_access
  }
  return [lrange $points 0 3]
}

proc cr_place_pad_within {points reach} {
  set candidates {}
  set rank 0
  foreach point $points {
    lassign $point cx cy
    foreach x [cr_near $::cr_m5_tracks $cx $reach] {
      foreach y [cr_near $::cr_m6_tracks $cy $::cr_reach_y] {
        lappend candidates [list [expr {abs($x - $cx) * 2 + abs($y - $cy) + $rank * $::cr_rank_step}] $x $y $cx $cy]
      }
    }
    incr rank
  }
  foreach entry [lsort -integer -index 0 $candidates] {
    lassign $entry cost x y cx cy
    set half [expr {$::cr_pad_width / 2}]
    set pad  [list [expr {$x - $::cr_pad_half}] [expr {$y - $half}] [expr {$x + $::cr_pad_half}] [expr {$y + $half}]]
    if {[cr_bin_hits ::cr_m6_supply $pad $::cr_pad_gap]} {
      continue
    }
    set column [list [expr {$x - 12}] [expr {min($y, $cy) - 60}] [expr {$x + 12}] [expr {max($y, $cy) + 60}]]
    if {[cr_bin_hits ::cr_m5_supply $column $::cr_m5_gap]} {
      continue
    }
    # Pads keep the end gap along a track, and since the gap applies across
    # tracks too, the next track stays free of another net's pad: side by
    # side, two upper nets' pads would stand 0.032 um apart, under their
    # double-spacing rule (0.064 um on M6). An earlier comment here said
    # otherwise; a trial of a per-track gap did worse (probe pd1,
    # runs/r16_clock_straps.rst).
    set along [list [lindex $pad 0] [expr {$y - 1}] [lindex $pad 2] [expr {$y + 1}]]
    if {[cr_bin_hits ::cr_pads $along $::cr_pad_gap]} {
      continue
    }
    cr_bin_add ::cr_pads $along
    return [list $pad [expr {abs($x - $cx)}] [expr {abs($y - $cy)}]]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------

# Shapes of a wire as {layer x0 y0 x1 y1 is_via}, a via as the boxes of
# its metal layers
proc cr_wire_shapes {wire} {
  set shapes {}
  foreach node [cr_wire_nodes $wire] {
    lassign $node is_via boxes
    foreach box $boxes {
      lappend shapes [list {*}$box $is_via]
    }
  }
  return $shapes
}

# Longest wire shape below M6, in um, vias left out as in the clock layer
# check (its longer side)
proc cr_lower_length {wire} {
  set worst 0
  foreach shape [cr_wire_shapes $wire] {
    lassign $shape layer x0 y0 x1 y1 is_via
    if {!$is_via && $layer ni {M6 M7}} {
      set worst [expr {max($worst, $x1 - $x0, $y1 - $y0)}]
    }
  }
  return [expr {double($worst) / $::cr_dbu}]
}

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

# The shapes of a wire as nodes {is_via boxes}: a wire shape is a node of
# one box, a via a node of its metal boxes, each box {layer x0 y0 x1 y1}
proc cr_wire_nodes {wire} {
  set nodes    {}
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set piece    [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        lappend nodes [list 0 [list [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
        continue
      }
      set point [$piece cget -point]
      set via   [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set boxes {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] \
            [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
        }
      }
      lappend nodes [list 1 $boxes]
    }
  }
  return $nodes
}

# The router's patches of a wire (RECT entries, which it adds where a via's
# pad is short of a layer's minimum area), each {layer x0 y0 x1 y1}. The
# path iterator that the other procedures read skips them: rewritten from
# its shapes, every upper net of release run r18 lost the patches of its
# stacks, and sign-off's routing check found 4,881 minimum-area breaks on
# M2 to M5 at the stacks (and the deck 262 breaks of V1.M2.EN.2). The
# decoder gives each patch's layer and point, the raw codes its offsets.
proc cr_wire_patches {wire} {
  set places  {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_RECT} {
      lappend places [list [$decoder getLayer] {*}[$decoder getPoint]]
    }
  }
  # Raw opcodes: the low five bits; RECT (14) holds the first offset and
  # three operands (11) the others
  set offsets {}
  set length  [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) != 14} {
      continue
    }
    set values [list [$wire getData $i]]
    for {set j 1} {$j <= 3} {incr j} {
      if {$i + $j >= $length || ([$wire getOpcode [expr {$i + $j}]] & 31) != 11} {
        cr_fail "patch at code $i of wire [$wire getId] without its three operands"
      }
      lappend values [$wire getData [expr {$i + $j}]]
    }
    lappend offsets $values
    incr i 3
  }
  if {[llength $places] != [llength $offsets]} {
    cr_fail "wire [$wire getId]: [llength $places] patches decoded, [llength $offsets] in its codes"
  }
  set patches {}
  foreach place $places offset $offsets {
    lassign $place layer x y
    lassign $offset dx0 dy0 dx1 dy1
    lappend patches [list $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
      [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
  }
  return $patches
}

# The number of patches that no shape of a wire (its wire shapes, via
# pads and patches) covers
proc cr_patches_lost {patches wire} {
  set shapes [lmap shape [cr_wire_shapes $wire] {lrange $shape 0 4}]
  foreach patch [cr_wire_patches $wire] {
    lappend shapes [list [[lindex $patch 0] getName] {*}[lrange $patch 1 4]]
  }
  set lost 0
  foreach patch $patches {
    lassign $patch layer x0 y0 x1 y1
    set name    [$layer getName]
    set covered 0
    foreach shape $shapes {
      lassign $shape other a0 b0 a1 b1
      if {$other eq $name && $a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr lost
    }
  }
  return $lost
}

# A pin's metal boxes in block coordinates, for the orientations of
# standard cells
proc cr_iterm_boxes {iterm} {
  set inst   [$iterm getInst]
  set bbox   [$inst getBBox]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes  {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set x0 [$geometry xMin]
      set y0 [$geometry yMin]
      set x1 [$geometry xMax]
      set y1 [$geometry yMax]
      switch -- $orient {
        R0   {}
        MX   { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY   { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default { cr_fail "orientation $orient of [$inst getName] not handled" }
      }
      lappend boxes [list [$layer getName] [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
        [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
    }
  }
  return $boxes
}

proc cr_driver_first {a b} {
  return [expr {[$b isOutputSignal] - [$a isOutputSignal]}]
}

# The terminals of a net as {name boxes}: its ports and pads, and its pins
proc cr_terminals {net} {
  set terminals {}
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals [list [$bterm getName] $boxes]
  }
  # The driver first, so that the loads that its wire misses are named
  set iterms [lsort -command cr_driver_first [$net getITerms]]
  foreach iterm $iterms {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend terminals [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [cr_iterm_boxes $iterm]]
    }
  }
  return $terminals
}

proc cr_root {var node} {
  upvar 1 $var parent
  while {$parent($node) != $parent($parent($node))} {
    set parent($node) $parent($parent($node))
  }
  return $parent($node)
}

# The terminals of a net that its wire does not join to its first one.
# Shapes join where they touch or overlap on one layer (the detailed
# router's own count of open nets is none: with a stale via on the clock
# ports, the upper pass wrote no wire to them and gave no marker,
# runs/r17_clock_opens.rst).
proc cr_open_terminals {net} {
  set nodes {}
  if {[$net getWire] ne "NULL"} {
    set nodes [lmap node [cr_wire_nodes [$net getWire]] {lindex $node 1}]
  }
  set first     [llength $nodes]
  set terminals [cr_terminals $net]
  foreach terminal $terminals {
    lappend nodes [lindex $terminal 1]
  }
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    set node [lindex $nodes $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set joined 0
      foreach a $node {
        lassign $a layer ax0 ay0 ax1 ay1
        foreach b [lindex $nodes $j] {
          lassign $b other bx0 by0 bx1 by1
          if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
            set joined 1
            break
          }
        }
        if {$joined} {
          break
        }
      }
      if {$joined} {
        set parent([cr_root parent $i]) [cr_root parent $j]
      }
    }
  }
  set open {}
  for {set k 1} {$k < [llength $terminals]} {incr k} {
    if {[cr_root parent [expr {$first + $k}]] != [cr_root parent $first]} {
      lappend open [lindex $terminals $k 0]
    }
  }
  return $open
}

# Fails the pass where a net's wire leaves a terminal open
proc cr_check_connected {nets label} {
  set open 0
  foreach net $nets {
    set terminals [cr_open_terminals $net]
    if {[llength $terminals] > 0} {
      incr open
      cr_report "  open    [$net getName]: [join [lrange $terminals 0 3] {, }]"
    }
  }
  cr_report "$label: $open of [llength $nets] nets with a terminal that their wire does not reach"
  if {$open > 0} {
    cr_fail "$label: $open nets open"
  }
}

# Rewrites a net's wire with each M6 track's shapes as one run, cut at the
# vias on it, and keeps the router's patches. Returns the patches. The merged wire holds pads, upper wire and stacks, which
# overlap along a track; where a stack began on the end of an upper wire
# inside its pad, the extraction's wire ordering left the stack and its pin
# apart from the net (two nets of variant v16 at sign-off,
# runs/r17_clock_opens.rst).
proc cr_normalize_wire {net} {
  set m6     $::cr_m6
  set half   [expr {[$m6 getWidth] / 2}]
  set vias   {}
  set others {}
  set runs   [dict create]
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set piece    [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $piece]} {
      set shape [$piece cget -shape]
      set point [$piece cget -point]
      if {[$shape isVia]} {
        lappend vias [list [$shape getTechVia] [$shape getVia] [$point getX] [$point getY]]
        continue
      }
      set layer [$shape getTechLayer]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {$layer eq $m6 && $y1 - $y0 == 2 * $half && $x1 - $x0 >= 2 * $half} {
        dict lappend runs [expr {$y0 + $half}] [list $x0 $x1]
      } else {
        lappend others [list $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  set patches [cr_wire_patches [$net getWire]]
  incr ::cr_patches [llength $patches]
  lappend others {*}$patches
  # Cut points on each track: the vias to M6 and the other M6 shapes across
  set cuts [dict create]
  foreach entry $vias {
    lassign $entry tech_via block_via x y
    set via [expr {$tech_via ne "NULL" ? $tech_via : $block_via}]
    if {[$via getBottomLayer] eq $m6 || [$via getTopLayer] eq $m6} {
      dict lappend cuts $y $x
    }
  }
  foreach entry $others {
    lassign $entry layer x0 y0 x1 y1
    if {$layer eq $m6} {
      dict for {y boxes} $runs {
        if {$y >= $y0 && $y <= $y1} {
          dict lappend cuts $y [expr {($x0 + $x1) / 2}]
        }
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  dict for {y boxes} $runs {
    set spans {}
    foreach box [lsort -integer -index 0 $boxes] {
      lassign $box x0 x1
      if {[llength $spans] > 0 && $x0 <= [lindex $spans end 1]} {
        lset spans end 1 [expr {max([lindex $spans end 1], $x1)}]
      } else {
        lappend spans [list $x0 $x1]
      }
    }
    set xs [expr {[dict exists $cuts $y] ? [lsort -integer -unique [dict get $cuts $y]] : {}}]
    foreach span $spans {
      lassign $span x0 x1
      set points [list [expr {$x0 + $half}]]
      foreach x $xs {
        if {$x > [lindex $points end] && $x < $x1 - $half} {
          lappend points $x
        }
      }
      lappend points [expr {$x1 - $half}]
      for {set i 1} {$i < [llength $points]} {incr i} {
        $encoder newPath $m6 FIXED
        $encoder addPoint [lindex $points [expr {$i - 1}]] $y
        $encoder addPoint [lindex $points $i] $y
      }
    }
  }
  foreach entry $others {
    lassign $entry layer x0 y0 x1 y1
    set width [$layer getWidth]
    set w2    [expr {$width / 2}]
    $encoder newPath $layer FIXED
    if {$y1 - $y0 == $width && $x1 - $x0 > $width} {
      $encoder addPoint [expr {$x0 + $w2}] [expr {$y0 + $w2}]
      $encoder addPoint [expr {$x1 - $w2}] [expr {$y0 + $w2}]
    } elseif {$x1 - $x0 == $width && $y1 - $y0 > $width} {
      $encoder addPoint [expr {$x0 + $w2}] [expr {$y0 + $w2}]
      $encoder addPoint [expr {$x0 + $w2}] [expr {$y1 - $w2}]
    } else {
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      $encoder addPoint $cx $cy
      $encoder addRect [expr {$x0 - $cx}] [expr {$y0 - $cy}] [expr {$x1 - $cx}] [expr {$y1 - $cy}]
    }
  }
  foreach entry $vias {
    lassign $entry tech_via block_via x y
    if {$tech_via ne "NULL"} {
      $encoder newPath [$tech_via getBottomLayer] FIXED
      $encoder addPoint $x $y
      $encoder addTechVia $tech_via
    } else {
      $encoder newPath [$block_via getBottomLayer] FIXED
      $encoder addPoint $x $y
      $encoder addVia $block_via
    }
  }
  $encoder end
  return $patches
}

# ----------------------------------------------------------------------------
# Global routing guides
# ----------------------------------------------------------------------------

# Every guide with its via layer and flags, in the block's order. The
# router's write_guides and read_guides lose the via layer, which the
# detailed router reads: from such guides it found no path for 246 nets
# (DRT-0255, variant v15b).
proc cr_save_guides {file} {
  set handle [open $file w]
  set count  0
  foreach net [$::cr_block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $handle [join [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]] "\t"]
      incr count
    }
  }
  close $handle
  return $count
}

proc cr_load_guides {file} {
  foreach net [$::cr_block getNets] {
    $net clearGuides
  }
  set handle [open $file]
  set lines  [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set rect   [odb::Rect]
  set count  0
  set last   ""
  # A new guide goes to the head of its net's list, so the file is read
  # backwards to keep each net's order
  for {set i [expr {[llength $lines] - 1}]} {$i >= 0} {incr i -1} {
    lassign [split [lindex $lines $i] "\t"] name layer via x0 y0 x1 y1 congested jumper term
    if {$name ne $last} {
      set net  [$::cr_block findNet $name]
      set last $name
      if {$net eq "NULL"} {
        cr_fail "guides: no net $name"
      }
    }
    $rect init $x0 $y0 $x1 $y1
    set guide [odb::dbGuide_create $net [$::cr_tech findLayer $layer] [$::cr_tech findLayer $via] $rect $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Routing passes
# ----------------------------------------------------------------------------

proc cr_route {nets layers label} {
  foreach net [$::cr_block getNets] {
    $net clearGuides
  }
  # A net that has a wire gets no guides from the global router, and the
  # detailed router then leaves it as it is: the stacks pass's router put a
  # via under each clock port on M7, and the upper pass routed neither port
  # to its buffer (variant v16 and release run r16; runs/r17_clock_opens.rst)
  set stale 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stale
    }
  }
  cr_report "$label: $stale nets had wire from an earlier pass, taken off"
  foreach net $nets {
    grt::add_net_to_route $net
  }
  set_routing_layers -signal $layers -clock $layers
  global_route -verbose
  set report [file join $::cr_work $label.drc.rpt]
  if {[catch {detailed_route -output_drc $report -droute_end_iter 20 -verbose 1} message]} {
    cr_fail "$label: detailed route stopped: $message"
  }
  set markers 0
  if {[file exists $report]} {
    set handle [open $report]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  set unrouted 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  cr_report "$label: [llength $nets] nets on $layers, $markers markers, $unrouted without wire"
  if {$unrouted > 0} {
    cr_fail "$label: $unrouted nets without wire"
  }
  cr_check_connected $nets $label
  return $markers
}

# ----------------------------------------------------------------------------
# Pass 1: stacks
# ----------------------------------------------------------------------------

# Pass 0: the router's access points of every pin, in a session of its
# own, since the router reads the block's terminals only once a session
proc cr_pass_access {} {
  read_db [file join $::env(RESULTS_DIR) 5_1_grt.odb]
  cr_init
  # The passes' layer ranges are kept in the block, where the flow's
  # detailed routing reads them: the flow's are noted here and set back by
  # the merge (left at M6-M7, the routing of variants v15a and v15b found
  # no path for 246 nets, DRT-0255)
  set handle [open [file join $::cr_work layers.txt] w]
  puts $handle [list [$::cr_block getMinRoutingLayer] [$::cr_block getMaxRoutingLayer] \
    [$::cr_block getMinLayerForClock] [$::cr_block getMaxLayerForClock]]
  close $handle
  pin_access
  write_db [file join $::cr_work access.odb]
}

proc cr_pass_stacks {} {
  read_db [file join $::cr_work access.odb]
  cr_init
  set upper {}
  foreach entry [clock_tree_nets $::cr_block] {
    lassign $entry port net drives_tree
    if {$drives_tree} {
      lappend upper $net
    }
  }
  if {[llength $upper] == 0} {
    cr_fail "no clock net above the leaves"
  }
  set ::cr_m5_tracks [cr_tracks M5 x]
  set ::cr_m6_tracks [cr_tracks M6 y]
  cr_supply_shapes
  array set ::cr_pads {}
  set ::cr_no_access 0
  array unset ::cr_entered
  set entered [file join $::cr_work entered.tsv]
  if {[file exists $entered]} {
    set handle [open $entered]
    foreach line [split [string trim [read $handle]] "\n"] {
      lassign [split $line "\t"] key x y
      set ::cr_entered($key) [list $x $y]
    }
    close $handle
    cr_report "stacks: second round, pads over the [array size ::cr_entered] pins' entries of the first"
  }
  cr_report "guides: [cr_save_guides [file join $::cr_work guides.tsv]] saved"

  # A net for each pin, from the pin to its pad
  set pins  {}
  set stubs {}
  set far   0
  set index 0
  foreach net $upper {
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set placed [cr_place_pad $iterm]
      if {$placed eq ""} {
        cr_fail "no pad within reach of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lassign $placed pad dx dy
      if {$dx > 60} {
        incr far
      }
      set name  "clock_route_stub_$index"
      set stub  [odb::dbNet_create $::cr_block $name]
      $iterm disconnect
      $iterm connect $stub
      set bterm [odb::dbBTerm_create $stub $name]
      $bterm setIoType INPUT
      set bpin  [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $::cr_m6 {*}$pad
      $bpin setPlacementStatus FIRM
      lappend pins  [list $net $iterm $stub $bterm $pad]
      lappend stubs $stub
      incr index
    }
  }
  cr_report "[llength $upper] upper nets, [llength $pins] pins, $far pads over 0.060 um aside,\
    $::cr_no_access pins without access points"
  cr_route $stubs M2-M6 stacks

  # Where the router entered each pin, for the second
  # round of this pass: the router takes other access points than its
  # preferred ones where the pin is long, and then reaches the pad on M4.
  set handle [open [file join $::cr_work entered.tsv] w]
  foreach entry $pins {
    lassign $entry net iterm stub bterm pad
    # The M1 pad of its lowest via, or the M2 pad where it entered a pin's
    # M2 shape
    set entry ""
    foreach layer {M1 M2} {
      foreach shape [cr_wire_shapes [$stub getWire]] {
        lassign $shape shape_layer x0 y0 x1 y1 is_via
        if {$is_via && $shape_layer eq $layer} {
          set entry [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
          break
        }
      }
      if {$entry ne ""} {
        break
      }
    }
    if {$entry ne ""} {
      puts $handle [join [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}$entry] "\t"]
    }
  }
  close $handle

  # Each stack is kept as a wire without a net, which neither router reads,
  # and its M6 shapes become a pin of the upper net
  set handle [open [file join $::cr_work pins.tsv] w]
  set worst  0.0
  set long   0
  set index  0
  foreach entry $pins {
    lassign $entry net iterm stub bterm pad
    set wire   [$stub getWire]
    set length [cr_lower_length $wire]
    set worst  [expr {max($worst, $length)}]
    if {$length > 0.110} {
      incr long
      cr_report [format "  stack %-40s %.3f um below M6" \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $length]
    }
    set top [list $pad]
    foreach shape [cr_wire_shapes $wire] {
      if {[lindex $shape 0] eq "M6"} {
        lappend top [lrange $shape 1 4]
      }
    }
    $wire detach
    $iterm disconnect
    odb::dbBTerm_destroy $bterm
    odb::dbNet_destroy $stub
    set name  "clock_route_top_$index"
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INPUT
    set bpin  [odb::dbBPin_create $bterm]
    foreach box $top {
      odb::dbBox_create $bpin $::cr_m6 {*}$box
    }
    $bpin setPlacementStatus FIRM
    puts $handle [join [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$wire getId] $name {*}$pad] "\t"]
    incr index
  }
  close $handle
  cr_report [format "stacks: longest wire below M6 %.3f um, %d stacks over 0.110 um" $worst $long]
  set handle [open [file join $::cr_work upper.txt] w]
  puts $handle [join [lmap net $upper {$net getName}] "\n"]
  close $handle
  write_db [file join $::cr_work stacks.odb]
}

# ----------------------------------------------------------------------------
# Pass 2: upper wire
# ----------------------------------------------------------------------------

proc cr_upper_nets {} {
  set handle [open [file join $::cr_work upper.txt]]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lmap name $names {$::cr_block findNet $name}]
}

proc cr_pass_upper {} {
  read_db [file join $::cr_work stacks.odb]
  cr_init
  cr_route [cr_upper_nets] M6-M7 upper
  write_db [file join $::cr_work upper.odb]
}

# ----------------------------------------------------------------------------
# Pass 3: merge
# ----------------------------------------------------------------------------

proc cr_pass_merge {} {
  read_db [file join $::cr_work upper.odb]
  cr_init
  set upper [cr_upper_nets]
  set handle [open [file join $::cr_work pins.tsv]]
  set pins [lmap line [split [string trim [read $handle]] "\n"] {split $line "\t"}]
  close $handle

  set upper_wire [dict create]
  foreach net $upper {
    set wire [$net getWire]
    $wire detach
    dict set upper_wire [$net getName] $wire
  }
  foreach entry $pins {
    lassign $entry net_name inst_name pin_name wire_id top_name
    odb::dbBTerm_destroy [$::cr_block findBTerm $top_name]
  }

  # Pads first, as fixed wire: the router reads the wire type of a net's
  # first path for the whole net
  set half [expr {$::cr_pad_width / 2}]
  foreach net $upper {
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach entry $pins {
      lassign $entry net_name inst_name pin_name wire_id top_name x0 y0 x1 y1
      if {$net_name ne [$net getName]} {
        continue
      }
      set y [expr {($y0 + $y1) / 2}]
      $encoder newPath $::cr_m6 FIXED
      $encoder addPoint [expr {$x0 + $half}] $y
      $encoder addPoint [expr {$x1 - $half}] $y
    }
    $encoder end
    set routed [dict get $upper_wire [$net getName]]
    $wire append $routed
    odb::dbWire_destroy $routed
  }
  foreach entry $pins {
    lassign $entry net_name inst_name pin_name wire_id
    set net   [$::cr_block findNet $net_name]
    set stack [odb::dbWire_getWire $::cr_block $wire_id]
    [$net getWire] append $stack
    odb::dbWire_destroy $stack
    [[$::cr_block findInst $inst_name] findITerm $pin_name] connect $net
  }
  set ::cr_patches 0
  set lost 0
  foreach net $upper {
    set patches [cr_normalize_wire $net]
    incr lost [cr_patches_lost $patches [$net getWire]]
  }
  cr_report "merged: $::cr_patches router patches kept in the rewritten wire, $lost not covered by it"
  if {$::cr_patches == 0 || $lost > 0} {
    cr_fail "merged: $::cr_patches patches read, $lost lost in the rewritten wire"
  }
  cr_check_connected $upper merged

  # Guides of the other nets back, and the flow's layer ranges
  cr_report "guides: [cr_load_guides [file join $::cr_work guides.tsv]] read back"
  set handle [open [file join $::cr_work layers.txt]]
  lassign [read $handle] min max clock_min clock_max
  close $handle
  $::cr_block setMinRoutingLayer  $min
  $::cr_block setMaxRoutingLayer  $max
  $::cr_block setMinLayerForClock $clock_min
  $::cr_block setMaxLayerForClock $clock_max
  cr_report "layers: signal $min to $max, clock $clock_min to $clock_max, as before the passes"
  # A special net with guides stops the global router's reading of the
  # guides (signal 11 in grt::GlobalRouter::mergeSegments, at the flow's
  # grt::have_routes); the restore pass gives them back
  foreach net $upper {
    $net clearGuides
  }

  set failed 0
  set fixed  0
  foreach net $upper {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    $decoder next
    if {[$decoder getWireType] eq "FIXED"} {
      incr fixed
    }
    if {[cr_lower_length [$net getWire]] > 0.110} {
      incr failed
    }
  }
  cr_report "merged: $fixed of [llength $upper] upper nets fixed, $failed with wire below M6 over 0.110 um"
  if {$fixed != [llength $upper]} {
    cr_fail "[expr {[llength $upper] - $fixed}] upper nets not fixed"
  }
  # The merged wire aside, its shapes as special wire
  set handle [open [file join $::cr_work upper_wires.tsv] w]
  puts $handle [join [cr_set_aside $upper] "\n"]
  close $handle
  write_db [file join $::cr_work 5_1_grt.odb]
  file copy -force [file join $::env(RESULTS_DIR) 5_1_grt.sdc] [file join $::cr_work 5_1_grt.sdc]
}

# ----------------------------------------------------------------------------
# Upper wire aside as special wire, for a detailed routing
# ----------------------------------------------------------------------------

# Each net's wire is detached and its shapes become special wire, which the
# detailed router keeps and routes the signals around at the default
# spacing. Returns a line "net wire_id shapes" for each net, for
# cr_take_back.
proc cr_set_aside {nets} {
  set lines {}
  foreach net $nets {
    # The detailed router stops on a special net with guides (DRT-0218,
    # "Guide is not connected to design", in the filler stage's repair
    # routing of probe t17)
    $net clearGuides
    set wire  [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set piece    [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set point [$piece cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
        incr count
      }
    }
    foreach patch [cr_wire_patches $wire] {
      odb::dbSBox_create $swire {*}$patch STRIPE
      incr count
    }
    $wire detach
    $net setSpecial
    lappend lines "[$net getName]\t[$wire getId]\t$count"
  }
  return $lines
}

# The special wire of each net goes and its own wire comes back. Returns
# the nets.
proc cr_take_back {lines} {
  set nets {}
  foreach line $lines {
    lassign [split $line "\t"] net_name wire_id count
    set net  [$::cr_block findNet $net_name]
    set wire [odb::dbWire_getWire $::cr_block $wire_id]
    if {$net eq "NULL" || $wire eq "NULL" || [$wire getNet] ne "NULL"} {
      cr_fail "no net or free wire for $net_name"
    }
    set boxes 0
    foreach swire [$net getSWires] {
      incr boxes [llength [$swire getWires]]
    }
    if {$boxes != $count} {
      cr_fail "$net_name has $boxes special shapes, $count set aside"
    }
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    lappend nets $net
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Pass 4: restore, after the flow's detailed routing
# ----------------------------------------------------------------------------

proc cr_pass_restore {} {
  cr_init
  set handle [open [file join $::cr_work upper_wires.tsv]]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set nets   [cr_take_back $lines]
  set failed 0
  foreach net $nets {
    if {[cr_lower_length [$net getWire]] > 0.110} {
      incr failed
    }
  }
  cr_check_connected $nets restore
  cr_report "guides: [cr_load_guides [file join $::cr_work guides.tsv]] read back"
  cr_report "restore: [llength $nets] upper nets back on their merged wire, $failed with wire below M6 over 0.110 um"
}

proc cr_init {} {
  set ::cr_block [ord::get_db_block]
  set ::cr_tech  [ord::get_db_tech]
  set ::cr_dbu   [$::cr_block getDbUnitsPerMicron]
  set ::cr_m6    [$::cr_tech findLayer M6]
  set_thread_count $::env(NUM_CORES)
}

switch -- $::env(CLOCK_ROUTE_PASS) {
  procs   {}
  access  { cr_pass_access }
  stacks  { cr_pass_stacks }
  upper   { cr_pass_upper }
  merge   { cr_pass_merge }
  restore { cr_pass_restore }
  default { cr_fail "unknown pass $::env(CLOCK_ROUTE_PASS)" }
}
