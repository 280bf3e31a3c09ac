# ============================================================================
# cts_post.tcl  Clock ports, memory clocks, repair and legalization
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Channel group whose region borders an instance
proc channel_group {inst} {
  set box [$inst getBBox]
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || ![string match channel_* [$group getName]]} {
      continue
    }
    set area [lindex [$region getBoundaries] 0]
    if {[$area xMin] <= [$box xMax] && [$box xMin] <= [$area xMax] &&
        [$area yMin] <= [$box yMax] && [$box yMin] <= [$area yMax]} {
      return $group
    }
  }
  return "NULL"
}

# The fanout limit of cts_pre.tcl was meant for the tree alone. OpenSTA
# has no command to unset it, so it is raised out of reach.
set_max_fanout 1000000 [current_design]

# ----------------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------------

# The constraints drive each clock port from a BUFx4, which cannot reach the
# tree's root buffer 40 um away within the clock transition limit. Each
# port therefore gets a tree buffer under its pin, ahead of the whole tree.
set clock_master [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set core         [$block getCoreArea]
foreach port {core_clk ring_clk} {
  set bterm  [$block findBTerm $port]
  set net    [$bterm getNet]
  set box    [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$clock_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$clock_master getHeight])}]
  set buffer [odb::dbInst_create $block $clock_master "${port}_port_buffer"]
  set tree   [odb::dbNet_create $block "${port}_port"]
  $tree setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tree
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Tree buffers at their loads
# ----------------------------------------------------------------------------

# The legalization that follows the tree builder moves a tree buffer to the
# nearest free sites, which in the dense rows of the crossbar and the ring
# agent lay up to 25 um from its loads (run r06: core_clk leaf buffers at
# x = 135 and 171 um with their registers at 150 to 160 um, and two ring_clk
# branch buffers 25 um from their leaf buffers, 74 ps at SS at the leaves).
# Each leaf buffer, and each buffer that drives leaf buffers, that stands
# more than 3 um from the centre of its loads (or, with one load, from
# halfway to its driver) is put back on the free sites nearest that point,
# held FIRM while the repair's legalization moves signal cells out of its
# way, and set PLACED again at the end. The trunk above is left where the
# builder balanced it: moved as well, it gained about 25 ps of insertion
# delay over the register tree, which the gated trees below it carried.
# The builder's delay buffers (delaybuf_*) count as tree buffers: in run
# r10 the legalization after the builder had left delaybuf_1_core_clk at
# x = 170.6 um, 16 um from its driver and 20 to 25 um from its loads at
# x = 190 to 196 um, and its routed net gave 56.6 ps at SS at the mask
# gates that were hung from it. Taps, macros, hard blockages and buffers
# already put are the obstacles; a buffer that lands in a channel joins
# the channel's group.
set dbu        [$block getDbUnitsPerMicron]
set occupied   [dict create]
set row_boxes  {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set row_boxes [lsort -integer -index 0 $row_boxes]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_x0    [[$block getCoreArea] xMin]
set row_y0     [lindex $row_boxes 0 0]

# Marks x0 to x1 as taken in every row that y0 to y1 overlaps
proc tree_occupy {x0 y0 x1 y1} {
  upvar 1 occupied occupied row_height row_height row_y0 row_y0
  set first [expr {$row_y0 + (($y0 - $row_y0) / $row_height) * $row_height}]
  for {set y $first} {$y < $y1} {incr y $row_height} {
    if {$y + $row_height > $y0} {
      dict lappend occupied $y [list $x0 $x1]
    }
  }
}
# Marks fixed cells, macros and hard blockages as taken, but for the cells
# named in the dictionary skip
proc tree_occupy_obstacles {skip} {
  upvar 1 occupied occupied row_height row_height row_y0 row_y0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $skip [$inst getName]]} {
      continue
    }
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      tree_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      tree_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
tree_occupy_obstacles {}

# 1 where x to x + w meets none of the occupied spans of a row
proc tree_span_free {spans x w} {
  foreach span $spans {
    if {$x < [lindex $span 1] && [lindex $span 0] < $x + $w} {
      return 0
    }
  }
  return 1
}

# Free x nearest tx for a cell of width w in the row at y: the target
# itself or a side of an occupied span, on the site grid
proc tree_free_x {y xmin xmax tx w} {
  upvar 1 occupied occupied site_width site_width site_x0 site_x0
  set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  set candidates [list $tx]
  foreach span $spans {
    lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $w}]
  }
  set best ""
  foreach x $candidates {
    set x [expr {$site_x0 + (($x - $site_x0 + $site_width / 2) / $site_width) * $site_width}]
    if {$x < $xmin || $x + $w > $xmax} {
      continue
    }
    if {[tree_span_free $spans $x $w] && ($best eq "" || abs($x - $tx) < abs($best - $tx))} {
      set best $x
    }
  }
  return $best
}

# Tree buffers with their height above the leaves, the lowest first, so
# that a branch buffer is put at the centre of its buffers' new places
proc tree_height {inst} {
  upvar 1 heights heights
  if {[dict exists $heights [$inst getName]]} {
    return [dict get $heights [$inst getName]]
  }
  set height 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(clkbuf|delaybuf)_} [$load getName]] && [$load findITerm Y] ne "NULL"} {
      set height [expr {max($height, [tree_height $load] + 1)}]
    }
  }
  dict set heights [$inst getName] $height
  return $height
}
set heights [dict create]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_BUF_LIST) || ![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend tree_buffers [list [tree_height $inst] $inst]
}

# Puts a tree buffer on the free sites nearest the centre of its loads
# (or, with one load, halfway to its driver) when it stands more than
# 3 um from that point, and holds it FIRM. Returns the distance in um, or
# 0 where it stays.
proc tree_put_at_loads {inst} {
  upvar 1 occupied occupied row_boxes row_boxes row_height row_height dbu dbu \
    site_width site_width site_x0 site_x0 row_y0 row_y0
  set net  [[$inst findITerm Y] getNet]
  set loads 0
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    incr loads
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if {$loads == 0} {
    return 0
  }
  # A buffer with one load is a repeater: halfway between its driver and
  # its load
  if {$loads == 1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    lassign [$driver getAvgXY] found x y
    set loads 2
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set w  [[$inst getMaster] getWidth]
  set tx [expr {round($sx / $loads - $w / 2.0)}]
  set ty [expr {round($sy / $loads - $row_height / 2.0)}]
  set box [$inst getBBox]
  set offset [expr {(abs([$box xMin] - $tx) + abs([$box yMin] - $ty)) / double($dbu)}]
  if {$offset <= 3.0} {
    return 0
  }
  if {![tree_put_at $inst $tx $ty]} {
    return 0
  }
  return $offset
}

# Puts a tree buffer on the free sites nearest tx, ty and holds it FIRM.
# Returns 0 where no row within 10 um has room.
proc tree_put_at {inst tx ty} {
  upvar 1 occupied occupied row_boxes row_boxes row_height row_height dbu dbu \
    site_width site_width site_x0 site_x0 row_y0 row_y0
  set w [[$inst getMaster] getWidth]
  # Rows nearest the target first, until a row is farther than the best
  set best ""
  foreach row [lsort -integer -index end [lmap row $row_boxes {
    linsert $row end [expr {abs([lindex $row 0] - $ty)}]
  }]] {
    lassign $row y xmin xmax orient dy
    if {$dy > 10 * $dbu || ($best ne "" && $dy >= [lindex $best 0])} {
      break
    }
    set x [tree_free_x $y $xmin $xmax $tx $w]
    if {$x eq ""} {
      continue
    }
    set cost [expr {abs($x - $tx) + $dy}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x $y $orient]
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  tree_occupy $x $y [expr {$x + $w}] [expr {$y + $row_height}]
  set group [channel_group $inst]
  if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
    set area [lindex [[$group getRegion] getBoundaries] 0]
    if {[$area xMin] <= $x && $x + $w <= [$area xMax] && [$area yMin] <= $y && $y + $row_height <= [$area yMax]} {
      $group addInst $inst
    }
  }
  return 1
}

set moved_tree {}
set moved_total 0.0
foreach entry [lsort -integer -index 0 $tree_buffers] {
  lassign $entry height inst
  if {$height > 1} {
    break
  }
  set offset [tree_put_at_loads $inst]
  if {$offset > 0} {
    lappend moved_tree $inst
    set moved_total [expr {$moved_total + $offset}]
  }
}
utl::report [format "cts_post: %d tree buffers put back at their loads, %.0f um in all" [llength $moved_tree] $moved_total]

# ----------------------------------------------------------------------------
# Outlying leaves
# ----------------------------------------------------------------------------

# The builder's clustering can give a few registers far from the rest of a
# branch a leaf of their own on that branch. In run r08 two PHV input
# registers (u_input.s1_phv[460] and [466]) had such a leaf, 56 um from its
# branch buffer, and the net repair below put two repeaters on the branch:
# they were clocked 53.3 ps after the mean at SS, over the 50 ps
# port-register limit. A leaf of at most CTS_OUTLIER_LOADS registers that
# stands more than CTS_MAX_WIRE_LENGTH um from its branch buffer gives its
# registers to the nearest other leaf of the same clock root (the same
# port buffer or clock gate above) within CTS_OUTLIER_REACH um, if that one
# stays within CTS_OUTLIER_LEAF_LOADS loads, and is removed. In release
# run r11 such a leaf had five registers (clkbuf_leaf_18_u_input.phv_clk
# at x = 77.9 um, 56 um from its branch buffer behind two repeaters), one
# more than the limit of four then set, and port-register skew at SS read
# 67.9 ps; the limit is eight since.

# First clock gate output or port net above a tree net
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match *_port_buffer [$inst getName]]} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

# Leaf buffers: tree buffers whose loads are all register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    } else {
      set registers {}
      break
    }
  }
  if {[llength $registers]} {
    lappend leaves [list $inst $net [tree_root [[$inst findITerm A] getNet]] $registers [$inst getName]]
  }
}

set outliers 0
set outlier_registers 0
set removed [dict create]
foreach leaf $leaves {
  lassign $leaf inst net root registers
  if {[llength $registers] > $::env(CTS_OUTLIER_LOADS)} {
    continue
  }
  set branch [[[$inst findITerm A] getNet] getFirstOutput]
  if {$branch eq "NULL"} {
    continue
  }
  lassign [$branch getAvgXY] found bx by
  lassign [[$inst findITerm A] getAvgXY] found lx ly
  if {abs($bx - $lx) + abs($by - $ly) <= $::env(CTS_MAX_WIRE_LENGTH) * $dbu} {
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $registers]}]
  set cy [expr {$sy / [llength $registers]}]
  set best ""
  foreach other $leaves {
    lassign $other other_inst other_net other_root other_registers other_name
    if {$other_inst eq $inst || $other_root ne $root || [dict exists $removed $other_name] ||
        [llength [$other_net getITerms]] - 1 + [llength $registers] > $::env(CTS_OUTLIER_LEAF_LOADS)} {
      continue
    }
    lassign [[$other_inst findITerm Y] getAvgXY] found ox oy
    set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
    if {$distance <= $::env(CTS_OUTLIER_REACH) * $dbu && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $other_net]
    }
  }
  if {$best eq ""} {
    utl::report "cts_post: outlying leaf [$inst getName] kept, no leaf of its root within reach"
    continue
  }
  set target [lindex $best 1]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $target
  }
  utl::report [format "cts_post: %d registers of outlying leaf %s (%.0f um from its branch buffer) moved to %s" \
    [llength $registers] [$inst getName] [expr {(abs($bx - $lx) + abs($by - $ly)) / double($dbu)}] [$target getName]]
  dict set removed [$inst getName] 1
  set moved_tree [lsearch -all -inline -not -exact $moved_tree $inst]
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr outliers
  incr outlier_registers [llength $registers]
}
utl::report "cts_post: $outliers outlying leaves removed, $outlier_registers registers moved"

# ----------------------------------------------------------------------------
# Memory clock buffers
# ----------------------------------------------------------------------------

# Each memory's clock pin gets a leaf buffer in its channel, fed from the
# net that clocks the gate of its read registers. The memory then sees the
# ungated clock at about the latency of those registers and of the address
# registers, and the feeding net stays a net above the leaf level.
foreach name $::memory_clock_pins {
  set memory [$block findInst $name]

  # Gate of the read registers
  set register ""
  foreach iterm [$memory getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach sink [[$iterm getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isSequential]} {
          set register [$sink getInst]
          break
        }
      }
    }
    if {$register ne ""} {
      break
    }
  }
  if {$register eq ""} {
    utl::error FLW 941 "cts_post: $name drives no read register"
  }
  set net [[$register findITerm CLK] getNet]
  set gate ""
  for {set depth 0} {$depth < 16 && $gate eq ""} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $driver
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$gate eq ""} {
    utl::error FLW 942 "cts_post: no clock gate above the read registers of $name"
  }
  set feed [[$gate findITerm CLK] getNet]

  # Leaf buffer beside the clock pin, inside the channel
  set pin     [$memory findITerm clk]
  set buffer  [odb::dbInst_create $block $clock_master "[$memory getName]_clock_buffer"]
  set leaf    [odb::dbNet_create $block "[$memory getName]_clock"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $leaf setSigType CLOCK

  set group [channel_group $memory]
  if {$group eq "NULL"} {
    utl::error FLW 943 "cts_post: $name borders no channel"
  }
  set area [lindex [[$group getRegion] getBoundaries] 0]
  lassign [$pin getAvgXY] found x y
  set x [expr {min(max($x, [$area xMin]), [$area xMax] - [$clock_master getWidth])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $group addInst $buffer
  utl::report "cts_post: $name clocked from [$feed getName] by [$buffer getName]"
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder balances a clock gate as one sink, so the registers
# behind it come a gate and up to two buffer levels after the free
# registers (run r07: memory 5's raw-word registers 87 ps after the mean
# at SS, and the scan outputs that end on them over the port-register
# skew limit). Each gate is hung from the tree net above it that brings
# its registers nearest the mean arrival of all registers of its clock.
# The climb passes only buffers and stops at a driver more than
# CTS_GATE_REACH um from the gate, and a net takes no more gates once it
# has the tree's fan-out of CTS_MAX_FANOUT loads (on the r08 placement
# eleven mask gates went onto one net, whose BUFx24 driver then gave
# 54.6 ps at the farthest). The net repair below buffers the longer new
# input wires, which gives back about one buffer delay of the climb.
proc late_arrival_ps {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  return [expr {[$path arrival] * 1e12}]
}

proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[gated_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Clock port above a tree net
proc tree_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match *_port_buffer [$driver getName]]} {
      return [string range [$driver getName] 0 end-12]
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  utl::error FLW 944 "cts_post: no clock port above [$net getName]"
}

# Mean register arrival of each clock, and each gate's registers against it
proc register_means {} {
  set db [ord::get_db]
  set means {}
  foreach clock {core_clk ring_clk} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[[$db findMaster [[[$pin instance] cell] name]] isBlock]} {
        continue
      }
      set total [expr {$total + [late_arrival_ps $pin]}]
      incr count
    }
    dict set means $clock [expr {$count ? $total / $count : 0.0}]
  }
  return $means
}

proc gate_offsets {} {
  set means   [register_means]
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set registers [gated_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} {
      continue
    }
    set mean 0.0
    foreach pin $registers {
      set mean [expr {$mean + [late_arrival_ps [get_pins $pin]]}]
    }
    set mean [expr {$mean / [llength $registers]}]
    lappend offsets [list $inst [llength $registers] $mean [dict get $means [tree_clock [[$inst findITerm CLK] getNet]]]]
  }
  return $offsets
}

set lifted 0
set reach  [expr {$::env(CTS_GATE_REACH) * $dbu}]
foreach entry [gate_offsets] {
  lassign $entry inst count mean target
  lassign [[$inst findITerm CLK] getAvgXY] found gate_x gate_y
  set net  [[$inst findITerm CLK] getNet]
  set here [late_arrival_ps [get_pins "[$inst getName]/CLK"]]
  set best [list [expr {abs($mean - $target)}] $net]
  for {set level 0} {$level < 6} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    set input  [$driver findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] ||
        [string match *_port_buffer [$driver getName]]} {
      break
    }
    lassign [$driver getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
      break
    }
    set net [$input getNet]
    set above [late_arrival_ps [get_pins "[$driver getName]/A"]]
    set error [expr {abs($mean - ($here - $above) - $target)}]
    if {$error < [lindex $best 0] && [llength [$net getITerms]] <= $::env(CTS_MAX_FANOUT)} {
      set best [list $error $net]
    }
  }
  set net [lindex $best 1]
  if {$net ne [[$inst findITerm CLK] getNet]} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
    incr lifted
    utl::report [format "cts_post: %s hung from %s, %d registers at %.0f ps against a mean of %.0f ps" \
      [$inst getName] [$net getName] $count $mean $target]
  }
}
utl::report "cts_post: $lifted clock gates hung higher in the tree"

# A tree buffer whose gates have all been hung higher drives nothing
# (run r10: seven of the builder's delay buffers were left so, each a
# load on the net above). It is removed, and so is a buffer above that
# drives nothing once it is gone. A buffer qualifies by its name and its
# master, and with clock_only only where its output net is a clock net.
proc remove_idle_buffers {name_re master_re clock_only} {
  upvar 1 moved_tree moved_tree
  set block   [ord::get_db_block]
  set removed 0
  for {set round 0} {$round < 16} {incr round} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp $name_re [$inst getName]] || ![regexp $master_re [[$inst getMaster] getName]] ||
          [$inst findITerm Y] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        continue
      }
      if {$clock_only && ($net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]])} {
        continue
      }
      set moved_tree [lsearch -all -inline -not -exact $moved_tree $inst]
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [$net getBTerms] eq ""} {
        odb::dbNet_destroy $net
      }
      incr found
    }
    incr removed $found
    if {!$found} {
      break
    }
  }
  return $removed
}
set dangling [remove_idle_buffers {^(clkbuf|delaybuf)_} {.} 0]
utl::report "cts_post: $dangling tree buffers without loads removed"

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------

# Some H-tree nets still reach cluster buffers up to 100 um away, and the
# memory clock buffers add wire to the nets that feed the read-register
# gates. The tree builder repairs only wires over the resizer's limit of
# about 150 um, so its net repair runs again here at CTS_MAX_WIRE_LENGTH.
# The buffers come after the builder's balancing, and the few registers
# behind the longest of these nets end up 65 ps after the mean at SS.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree drivers
# ----------------------------------------------------------------------------

# A clock net whose loads read more than CTS_SLEW_TARGET ps at SS gets
# the next drive strength of its driver, up to three times. In run r07
# the routed branch nets of nine leaf buffers over 50 to 76 um read 70.9 ps
# at the leaf buffer inputs where the placement estimate gave 52.4 ps, and
# a BUFx12f alone gave 47.6 ps at its output there. The gates and the
# repair buffers on the tree are barred from synthesis and repair, so
# nothing else sizes them. A tree buffer held in place above grows in
# place, and is set free for the legalization.
proc upsize_tree_drivers {block db} {
  set ladders {
    {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  }
  set upsized 0
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if {![regexp {^([A-Za-z]+x[0-9a-z]+)_(ASAP7_75t_\w+)$} [[$driver getMaster] getName] -> size flavour]} {
        continue
      }
      set next ""
      foreach ladder $ladders {
        set index [lsearch -exact $ladder $size]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
          set next [lindex $ladder [expr {$index + 1}]]_$flavour
        }
      }
      if {$next eq "" || [$db findMaster $next] eq "NULL"} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set pin   [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst > $::env(CTS_SLEW_TARGET)} {
        $driver swapMaster [$db findMaster $next]
        if {[$driver getPlacementStatus] eq "FIRM"} {
          $driver setPlacementStatus PLACED
        }
        incr changed
      }
    }
    incr upsized $changed
    estimate_parasitics -placement
    if {!$changed} {
      break
    }
  }
  return $upsized
}
set upsized [upsize_tree_drivers $block $db]
utl::report "cts_post: $upsized clock net drivers upsized"

# A net whose driver has reached the largest drive and whose loads still
# read more than CTS_SLEW_TARGET ps is split: the loads nearer its
# farthest load than to the driver take a copy of the driver, fed from the
# same net and put beside it. In run r10 clkbuf_5_10__f_core_clk_regs, a
# BUFx24 at x = 94 um, drove eight leaf buffers at x = 81 to 114 um and
# one at x = 47.6 um, which read 47.2 ps here and 55.1 ps at SS once
# routed. The copy keeps the number of stages and drives the far wire
# alone. A copy put at its loads instead moved the fault to the net above
# (58.2 ps at the copy's input on the r10 placement, variant c13).
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  if {![regexp {^(clkbuf|delaybuf)_} [$driver getName]] || ![string match BUFx24_* [$master getName]]} {
    continue
  }
  set worst 0.0
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin   [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lappend loads $iterm
    }
  }
  if {$worst <= $::env(CTS_SLEW_TARGET) || [llength $loads] < 2} {
    continue
  }
  lassign [[$driver findITerm Y] getAvgXY] found dx dy
  set far ""
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set d [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$far eq "" || $d > [lindex $far 0]} {
      set far [list $d $x $y]
    }
  }
  lassign $far fd fx fy
  set group {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $fx) + abs($y - $fy) < abs($x - $dx) + abs($y - $dy)} {
      lappend group $iterm
    }
  }
  if {![llength $group] || [llength $group] == [llength $loads]} {
    continue
  }
  set copy [odb::dbInst_create $block $master "[$driver getName]_split"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $copy_net
  }
  set box [$driver getBBox]
  tree_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  if {[tree_put_at $copy $x $y]} {
    lappend moved_tree $copy
  }
  incr split
  utl::report [format "cts_post: %s split, %d of %d loads (%.1f ps) on %s" \
    [$net getName] [llength $group] [llength $loads] $worst [$copy getName]]
}
utl::report "cts_post: $split clock nets split"

# Each copy puts a second BUFx24 input on the net that feeds its driver. In
# release run r13 two split nets shared one feeding net, whose four BUFx24
# inputs read 60.5 ps at SS once routed, behind the repair buffer wire31465
# that had been sized before the split. The drivers are therefore sized
# again once the copies are in.
if {$split} {
  estimate_parasitics -placement
  set resized [upsize_tree_drivers $block $db]
  utl::report "cts_post: $resized clock net drivers upsized after the split"
}

# Gated registers against the mean once the tree is complete
set worst {}
foreach entry [gate_offsets] {
  lassign $entry inst count mean target
  if {$worst eq "" || abs($mean - $target) > abs([lindex $worst 2] - [lindex $worst 3])} {
    set worst $entry
  }
}
utl::report [format "cts_post: gated registers at most %+.0f ps from their clock's mean (%s)" \
  [expr {[lindex $worst 2] - [lindex $worst 3]}] [[lindex $worst 0] getName]]

# ----------------------------------------------------------------------------
# Scan chain ends
# ----------------------------------------------------------------------------

# The last flip-flop of a chain drives scan_out, so in functional mode it is
# a port register, held within 50 ps of its clock's mean arrival. The
# stitching chose it by place alone, and in run r07 five chains ended on
# raw-word registers behind memory clock gates, up to 87 ps after the mean
# at SS. Of the last CTS_SCAN_END_WINDOW flip-flops of a chain, within its
# last clock domain, the one nearest the mean moves to the end when the
# present end lies more than CTS_SCAN_END_OFFSET ps from it. Its successor
# takes over its scan input. Every element still inverts once, so the
# chain keeps its length and polarity.
source [file join [file dirname [info script]] scan_trace.tcl]

set means      [register_means]
set reordered  0
set window     $::env(CTS_SCAN_END_WINDOW)
set limit      $::env(CTS_SCAN_END_OFFSET)
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  set out_input  [$out_buffer findITerm A]
  set last       [scan_trace_source [$out_input getNet]]
  set clock      [scan_trace_clock_port [[$last findITerm CLK] getNet]]
  set mean       [dict get $means $clock]
  set offset     [expr {[late_arrival_ps [get_pins "[$last getName]/CLK"]] - $mean}]
  if {abs($offset) <= $limit} {
    continue
  }

  # Candidates back from the end, within the last domain
  set best [list [expr {abs($offset)}] "" $offset]
  set inst $last
  for {set index 0} {$index < $window} {incr index} {
    set inst [scan_trace_source [[$inst findITerm SI] getNet]]
    if {![string match *_p_odb__dbInst $inst] || ![string match SDFH* [[$inst getMaster] getName]] ||
        [scan_trace_clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
      break
    }
    if {[scan_trace_first_stage $inst]} {
      continue
    }
    set candidate [expr {[late_arrival_ps [get_pins "[$inst getName]/CLK"]] - $mean}]
    if {abs($candidate) < [lindex $best 0]} {
      set best [list [expr {abs($candidate)}] $inst $candidate]
    }
  }
  set moved [lindex $best 1]
  if {$moved eq "" || [lindex $best 0] > abs($offset) - $limit / 2.0} {
    utl::report [format "cts_post: chain %d ends on %s at %+.0f ps from the mean, no better end" \
      $chain [$last getName] $offset]
    continue
  }

  # The successor of the moved flip-flop takes its scan input, the moved
  # flip-flop follows the old end, and scan_out follows the moved one.
  set moved_input [[$moved findITerm SI] getNet]
  set moved_output [[$moved findITerm QN] getNet]
  lassign [scan_trace_next $moved_output] successor_iterm
  $successor_iterm disconnect
  $successor_iterm connect $moved_input
  set end_net [$out_input getNet]
  [$moved findITerm SI] disconnect
  [$moved findITerm SI] connect $end_net
  $out_input disconnect
  $out_input connect $moved_output
  incr reordered
  utl::report [format "cts_post: chain %d ends on %s at %+.0f ps from the mean instead of %s at %+.0f ps" \
    $chain [$moved getName] [lindex $best 2] [$last getName] $offset]
}
utl::report "cts_post: $reordered scan chains end on another flip-flop"

# The first flip-flop of a chain samples scan_in and is a port register as
# well (run r08: memory 7's raw-word register at the start of chain 9,
# 83 ps after the mean at SS). The one nearest the mean among the first
# CTS_SCAN_END_WINDOW of the chain, in the first clock domain, moves to
# the start in the same way.
set restarted 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  lassign [scan_trace_next [[$in_buffer findITerm Y] getNet]] first_iterm
  set first  [$first_iterm getInst]
  set clock  [scan_trace_clock_port [[$first findITerm CLK] getNet]]
  set mean   [dict get $means $clock]
  set offset [expr {[late_arrival_ps [get_pins "[$first getName]/CLK"]] - $mean}]
  if {abs($offset) <= $limit} {
    continue
  }

  set best [list [expr {abs($offset)}] "" $offset]
  set inst $first
  for {set index 0} {$index < $window} {incr index} {
    set next [scan_trace_next [[$inst findITerm QN] getNet]]
    if {$next eq ""} {
      break
    }
    set inst [[lindex $next 0] getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] ||
        [scan_trace_clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
      break
    }
    set candidate [expr {[late_arrival_ps [get_pins "[$inst getName]/CLK"]] - $mean}]
    if {abs($candidate) < [lindex $best 0]} {
      set best [list [expr {abs($candidate)}] $inst $candidate]
    }
  }
  set moved [lindex $best 1]
  if {$moved eq "" || [lindex $best 0] > abs($offset) - $limit / 2.0} {
    utl::report [format "cts_post: chain %d starts on %s at %+.0f ps from the mean, no better start" \
      $chain [$first getName] $offset]
    continue
  }

  # The successor of the moved flip-flop takes its scan input, the moved
  # flip-flop takes scan_in, and the old start follows the moved one.
  set moved_input  [[$moved findITerm SI] getNet]
  set moved_output [[$moved findITerm QN] getNet]
  set start_net    [$first_iterm getNet]
  lassign [scan_trace_next $moved_output] successor_iterm
  $successor_iterm disconnect
  $successor_iterm connect $moved_input
  [$moved findITerm SI] disconnect
  [$moved findITerm SI] connect $start_net
  $first_iterm disconnect
  $first_iterm connect $moved_output
  incr restarted
  utl::report [format "cts_post: chain %d starts on %s at %+.0f ps from the mean instead of %s at %+.0f ps" \
    $chain [$moved getName] [lindex $best 2] [$first getName] $offset]
}
utl::report "cts_post: $restarted scan chains start on another flip-flop"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A register on a port path is held within 5% of its clock's period of the
# clock's mean register arrival, at every corner (the timing specification's
# port skew). The builder balances leaves, not this set: a leaf far from its
# branch, or one behind the net repair's buffers, comes late, and how many
# such leaves there are changes with the placement. Each port register more
# than CTS_PORT_OFFSET percent of its period from the mean at SS therefore
# moves to the leaf of the same root (the same port buffer or clock gate
# above, so that gating is kept) whose driver stands within CTS_PORT_REACH
# um of it, whose registers' mean arrival lies nearest the clock's mean,
# and which stays within CTS_OUTLIER_LEAF_LOADS loads. A move is taken only
# where that leaf's mean lies at least half the offset limit nearer the
# clock's mean. The offset limit is half the specification's, for what
# routing adds.

# Registers that capture from an input port or launch to an output port,
# leaving out the clocks, the resets (synchronized) and scan enable, which
# is held in every mode of the specification
proc port_register_names {} {
  set db      [ord::get_db]
  set skipped {core_clk ring_clk core_rst_n ring_rst_n scan_enable}
  set inputs  {}
  foreach port [all_inputs] {
    if {[lsearch -exact $skipped [get_full_name $port]] < 0} {
      lappend inputs $port
    }
  }
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
                   [get_fanin -to [all_outputs] -startpoints_only -flat]]
  set names [dict create]
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq "" || [get_full_name $inst] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $inst]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    dict set names [$inst getName] 1
  }
  return [lsort [dict keys $names]]
}

# Leaf nets: clock nets driven by a buffer whose loads are all register
# clock pins, as {net driver root}
proc port_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        set registers 0
        break
      }
      incr registers
    }
    if {$registers} {
      lappend leaves [list $net $driver [tree_root $net]]
    }
  }
  return $leaves
}

# A late leaf with no better leaf for its port register is hung one buffer
# higher: from the input net of its driver's driver, if that buffer stands
# within CTS_GATE_REACH um, the net stays within CTS_MAX_FANOUT loads, its
# loads read at most CTS_SLEW_TARGET ps, and the buffer's delay brings the
# register at least half the offset limit nearer the mean. Each leaf is
# lifted at most once a round, and the tree's drivers are sized again after
# each round.
proc port_lift_leaf {net offset limit} {
  upvar 1 lifted_leaves lifted_leaves
  set leaf [[$net getFirstOutput] getInst]
  if {![regexp {^(BUF|HB)} [[$leaf getMaster] getName]] || [dict exists $lifted_leaves [$leaf getName]]} {
    return 0
  }
  set input [$leaf findITerm A]
  set above [$input getNet]
  if {$above eq "NULL" || [$above getFirstOutput] eq "NULL"} {
    return 0
  }
  set parent [[$above getFirstOutput] getInst]
  if {![regexp {^(BUF|HB)} [[$parent getMaster] getName]] || [string match *_port_buffer [$parent getName]]} {
    return 0
  }
  set higher [[$parent findITerm A] getNet]
  if {$higher eq "NULL" || [llength [$higher getITerms]] > $::env(CTS_MAX_FANOUT)} {
    return 0
  }
  foreach iterm [$higher getITerms] {
    if {![$iterm isOutputSignal] &&
        [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max] > $::env(CTS_SLEW_TARGET)} {
      return 0
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$leaf getLocation] lx ly
  lassign [$parent getLocation] px py
  if {abs($lx - $px) + abs($ly - $py) > $::env(CTS_GATE_REACH) * $dbu} {
    return 0
  }
  set gain [expr {[late_arrival_ps [get_pins "[$leaf getName]/A"]] - [late_arrival_ps [get_pins "[$parent getName]/A"]]}]
  set predicted [expr {$offset - $gain}]
  if {abs($predicted) > abs($offset) - $limit / 2.0} {
    return 0
  }
  $input disconnect
  $input connect $higher
  dict set lifted_leaves [$leaf getName] 1
  utl::report [format "cts_post: leaf %s hung from %s, port registers from %+.0f to about %+.0f ps" \
    [$leaf getName] [$higher getName] $offset $predicted]
  return 1
}

set port_names [port_register_names]
utl::report "cts_post: [llength $port_names] port registers"
if {![llength $port_names]} {
  utl::error FLW 946 "cts_post: no register on a port path"
}
set port_moves 0
# Up to CTS_PORT_ROUNDS rounds act, each on a fresh estimate; the round
# after the last one that acted only measures.
for {set round 0} {$round <= $::env(CTS_PORT_ROUNDS)} {incr round} {
  set means  [register_means]
  set leaves [port_leaf_nets]

  # Mean register arrival of each leaf
  set leaf_mean [dict create]
  foreach leaf $leaves {
    lassign $leaf net
    set total 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set total [expr {$total + [late_arrival_ps [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]}]
        incr count
      }
    }
    dict set leaf_mean [$net getName] [expr {$total / $count}]
  }

  set moved 0
  set worst [dict create]
  set lifted_leaves [dict create]
  foreach name $port_names {
    set inst   [$block findInst $name]
    set clk    [$inst findITerm CLK]
    set net    [$clk getNet]
    set clock  [tree_clock $net]
    set mean   [dict get $means $clock]
    set period [get_property [get_clocks $clock] period]
    set limit  [expr {$period * $::env(CTS_PORT_OFFSET) / 100.0}]
    set offset [expr {[late_arrival_ps [get_pins "$name/CLK"]] - $mean}]
    if {![dict exists $worst $clock] || abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
      dict set worst $clock [list $offset $name]
    }
    if {abs($offset) <= $limit || $round == $::env(CTS_PORT_ROUNDS)} {
      continue
    }
    set root [tree_root $net]
    lassign [$clk getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign $leaf other driver other_root
      if {$other eq $net || $other_root ne $root ||
          [llength [$other getITerms]] > $::env(CTS_OUTLIER_LEAF_LOADS)} {
        continue
      }
      lassign [[$driver findITerm Y] getAvgXY] found dx dy
      if {abs($dx - $x) + abs($dy - $y) > $::env(CTS_PORT_REACH) * $dbu} {
        continue
      }
      set predicted [expr {[dict get $leaf_mean [$other getName]] - $mean}]
      if {$best eq "" || abs($predicted) < abs([lindex $best 0])} {
        set best [list $predicted $other]
      }
    }
    if {$best eq "" || abs([lindex $best 0]) > abs($offset) - $limit / 2.0} {
      if {$offset > 0 && [port_lift_leaf $net $offset $limit]} {
        incr moved
        continue
      }
      utl::report [format "cts_post: port register %s at %+.0f ps from the mean of %s, no better leaf" \
        $name $offset $clock]
      continue
    }
    lassign $best predicted target
    $clk disconnect
    $clk connect $target
    incr moved
    utl::report [format "cts_post: port register %s moved from %s (%+.0f ps) to %s (registers at %+.0f ps)" \
      $name [$net getName] $offset [$target getName] $predicted]
  }
  dict for {clock entry} $worst {
    utl::report [format "cts_post: round %d, port registers of %s at most %+.0f ps from the mean (%s)" \
      $round $clock {*}$entry]
  }
  incr port_moves $moved
  if {!$moved} {
    break
  }

  # A lift adds a load to the net above; its driver is sized again as after
  # the tree, before the next round measures.
  estimate_parasitics -placement
  set resized [upsize_tree_drivers $block $db]
  if {$resized} {
    utl::report "cts_post: round $round, $resized clock net drivers upsized"
  }
}
utl::report "cts_post: $port_moves port registers moved to another leaf or hung higher with theirs"

# A leaf buffer left without loads goes, and so does a buffer above that
# drives nothing once it is gone.
set emptied [remove_idle_buffers {.} {^(BUF|HB)} 1]
utl::report "cts_post: $emptied tree buffers without loads removed after the port register moves"

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PCU_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# The delay cells are barred with the other fractional drives, but give
# the same hold delay as a string of buffers in one cell.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]

repair_timing_helper -setup

# Hold against the fast corner's derates (hold_repair.tcl)
source [file join [file dirname [info script]] hold_repair.tcl]
pcu_repair_hold $cell_late $macro_late

# Hold buffers of the memory inputs join the memory's channel, where the
# pins are.
set joined 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set group [channel_group $memory]
  foreach pin [$memory getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[dict exists $existing [$inst getName]] || [$inst getGroup] ne "NULL"} {
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      $group addInst $inst
      incr joined
      set net [$input getNet]
    }
  }
}
utl::report "cts_post: $joined repair buffers of memory inputs moved into the channels"

# ----------------------------------------------------------------------------
# Clock net spacing
# ----------------------------------------------------------------------------

# Every clock net that drives another tree cell gets double spacing on M6
# and M7, where the router keeps it, so that its neighbours couple less
# into the clock. The rule is set after repair, because repair_timing can
# stop with ODB-0445 on a tree built with the builder's own rule (sign-off
# manual, "closing", Every kit).
set tech    [$db getTech]
set spacing {}
foreach layer {M6 M7} {
  lappend spacing $layer [expr {2.0 * [[$tech findLayer $layer] getSpacing] / [$tech getDbUnitsPerMicron]}]
}
set spaced 0
if {$::env(CTS_CLOCK_SPACING)} {
  create_ndr -name clock_double_spacing -spacing $spacing
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        assign_ndr -ndr clock_double_spacing -net [$net getName]
        incr spaced
        break
      }
    }
  }
}
utl::report "cts_post: double spacing on $spaced clock nets"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Tree cells: the buffers and gates that drive clock nets
proc tree_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"} {
      lappend cells [[$net getFirstOutput] getInst]
    }
  }
  return $cells
}
set before [dict create]
foreach inst [tree_cells] {
  dict set before [$inst getName] [$inst getLocation]
}

detailed_placement
foreach inst $moved_tree {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Tree cells clear of the M5 straps
# ----------------------------------------------------------------------------

# Every pin of a clock net above the leaves needs a via stack from M1 to
# M6 at its own x (flow/checks/clock_layers.tcl allows 0.110 um of wire
# below M6 for it). Where a vertical M5 supply strap covers that x, the
# stack has no M5 track there, and in the route stage's clock passes on
# release run r14's placement (runs/r15_clock_route.rst) the router ran
# 0.135 and 0.243 um on M4 to the next free M5 track at the two clock port
# buffers, which stood at x = 101.6 um under the core strap pair of 101.424
# to 101.736 um, and at a few buffers under the memory straps. Every cell
# with a pin on such a net is therefore shifted along its row, by the
# fewest sites, until each such pin's x range keeps CTS_STRAP_CLEARANCE um
# from every M5 strap that its y range meets, and is held FIRM for the
# rest of the flow, so that the later legalizations leave it there. The
# clearance is the M5 spacing to a wide wire, 0.072 um, plus half the M5
# width, 0.012 um, which puts the nearest legal M5 track centre 0.084 um
# from the strap's edge, plus one M5 pitch, 0.048 um, for the track grid
# (the kit's technology LEF, layer M5).
source [file join [file dirname [info script]] .. checks clock_tree.tcl]
set clearance [expr {round($::env(CTS_STRAP_CLEARANCE) * $dbu)}]
set keepouts {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5" || [$sbox getDY] <= [$sbox getDX]} {
        continue
      }
      lappend keepouts [list [expr {[$sbox xMin] - $clearance}] [expr {[$sbox xMax] + $clearance}] \
        [expr {[$sbox yMin] - $clearance}] [expr {[$sbox yMax] + $clearance}]]
    }
  }
}
if {[llength $keepouts] == 0} {
  utl::error FLW 931 "cts_post: no vertical M5 supply straps found"
}

# Pin boxes {x0 x1 y0 y1} of every cell with a pin on an upper clock net
set upper_pins [dict create]
foreach entry [clock_tree_nets $block] {
  lassign $entry port net drives_tree
  if {!$drives_tree} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    dict lappend upper_pins [$inst getName] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}

# 1 where every pin box, shifted by dx, keeps clear of every strap
proc strap_clear {boxes dx} {
  upvar 1 keepouts keepouts
  foreach box $boxes {
    lassign $box x0 x1 y0 y1
    foreach keepout $keepouts {
      lassign $keepout kx0 kx1 ky0 ky1
      if {$x0 + $dx < $kx1 && $kx0 < $x1 + $dx && $y0 < $ky1 && $ky0 < $y1} {
        return 0
      }
    }
  }
  return 1
}

# Obstacles: fixed cells, macros, hard blockages, and the upper tree cells
# that stay where they are. A cell to be shifted is no obstacle to itself,
# even where it is held (the clock port buffers at their pins).
set occupied [dict create]
tree_occupy_obstacles $upper_pins
set to_clear {}
dict for {name boxes} $upper_pins {
  set inst [$block findInst $name]
  if {[strap_clear $boxes 0]} {
    set box [$inst getBBox]
    tree_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    lappend to_clear $inst
  }
}
set region_boxes [lmap region [$block getRegions] {lindex [$region getBoundaries] 0}]

# Shifts along the row, nearest first, up to CTS_STRAP_REACH um
set cleared 0
set stuck {}
set reach [expr {round($::env(CTS_STRAP_REACH) * $dbu / $site_width)}]
foreach inst $to_clear {
  set box [$inst getBBox]
  set x   [$box xMin]
  set y   [$box yMin]
  set w   [$box getDX]
  # Rows are cut at the memories and the pin band: the piece under the cell
  set row ""
  foreach piece $row_boxes {
    if {[lindex $piece 0] == $y && [lindex $piece 1] <= $x && $x + $w <= [lindex $piece 2]} {
      set row $piece
      break
    }
  }
  lassign $row row_y row_xmin row_xmax
  set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
  set group [$inst getGroup]
  set area  [expr {$group ne "NULL" ? [lindex [[$group getRegion] getBoundaries] 0] : ""}]
  set done 0
  for {set step 1} {$step <= $reach && !$done} {incr step} {
    foreach dx [list [expr {$step * $site_width}] [expr {-$step * $site_width}]] {
      set nx [expr {$x + $dx}]
      if {$row eq "" || $nx < $row_xmin || $nx + $w > $row_xmax} {
        continue
      }
      if {$area ne "" && ($nx < [$area xMin] || $nx + $w > [$area xMax])} {
        continue
      }
      if {$area eq ""} {
        set inside 0
        foreach region_box $region_boxes {
          if {$nx < [$region_box xMax] && [$region_box xMin] < $nx + $w &&
              $y < [$region_box yMax] && [$region_box yMin] < $y + $row_height} {
            set inside 1
            break
          }
        }
        if {$inside} {
          continue
        }
      }
      if {![tree_span_free $spans $nx $w] || ![strap_clear [dict get $upper_pins [$inst getName]] $dx]} {
        continue
      }
      $inst setLocation $nx $y
      $inst setPlacementStatus FIRM
      tree_occupy $nx $y [expr {$nx + $w}] [expr {$y + $row_height}]
      set spans [dict get $occupied $y]
      incr cleared
      set done 1
      break
    }
  }
  if {!$done} {
    lappend stuck [$inst getName]
    tree_occupy $x $y [expr {$x + $w}] [expr {$y + $row_height}]
  }
}
utl::report [format "cts_post: %d of %d cells on upper clock nets under an M5 strap, %d shifted clear, %d left: %s" \
  [llength $to_clear] [dict size $upper_pins] $cleared [llength $stuck] [join [lrange $stuck 0 9] " "]]

# The cells already clear are held as well, so that no later legalization
# moves one under a strap.
dict for {name boxes} $upper_pins {
  [$block findInst $name] setPlacementStatus FIRM
}
detailed_placement
check_placement -verbose
global_connect

# What the legalization did to the tree, and the clock transition it
# leaves at placement parasitics (the flow's clock wire resistance of
# 51 ohm/um is above that of M6 and M7)
set shift {0.0 ""}
foreach inst [tree_cells] {
  if {[dict exists $before [$inst getName]]} {
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set d [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$d > [lindex $shift 0]} {
      set shift [list $d [$inst getName]]
    }
  }
}
utl::report [format "cts_post: legalization moved tree cells by at most %.1f um (%s)" {*}$shift]
estimate_parasitics -placement
set slews {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne "NULL"} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend slews [list [get_property [get_pins $name] slew_max] $name]
    }
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 9] {
  utl::report [format "cts_post: clock transition %.1f ps at %s" {*}$entry]
}
