# ============================================================================
# route_size_eco.tcl  Setup and transition repair on the routed block
# ============================================================================
# Sourced by fill_pre.tcl after route_vt_eco.tcl, with the detailed
# router's database loaded and its extracted parasitics read. Each step
# works from figures of the extracted block:
#
# 1. Setup. Every LVT cell of the data path of an endpoint under the setup
#    margin takes its SLVT twin, which has the same footprint and pins, so
#    no wire changes. Release run r09 read -3.0 ps at SS with aging here
#    and at sign-off alike, after global routing had read +11.2 ps
#    (runs/r09_release.rst).
# 2. Transition. The driver of each signal pin still over the signal limit,
#    and of each clock pin over the clock limit, takes a larger drive of its
#    function and threshold; a clock driver on an upper clock net (M6 and
#    M7, clock_route.tcl) is left to stage 5_4_eco, which keeps that wire.
#    The threshold swap cannot mend a driver that is SLVT already
#    (runs/r09_transition.rst: 7 of 7 pins on c9). A signal net that loses
#    more than size_eco_wire_bound of transition along its wire, or whose
#    driver has no larger drive, takes a repeater instead (step 2b).
# 2c. Hold. In the first pass, hold buffers up to size_eco_hold_margin,
#    within the setup margin.
# 3. Routing. The resized cells, the repeaters and the hold buffers are
#    legalized with every other cell locked, the wires of their nets and of the nets in
#    the router's remaining markers are removed, and the global router
#    (incremental) and the detailed router route them again. The block is
#    extracted again, and steps 2 and 3 run up to twice more on what is
#    left. Each pass judges the block in a fresh session
#    (size_eco_judge.tcl).
#
# A swap or resize that takes hold at the cell's outputs under
# route_vt_eco.tcl's hold margin, and below its figure before, is undone.
# The figures go to reports/5_3_size_eco.rpt and the router's markers of
# each pass to reports/5_3_size_eco_drc_PASS.rpt.

# Release run r09 read setup at SS with aging equal in the flow's
# extraction and at sign-off (-3.0 ps), so the setup margin (ps) stands for
# the wires that the stage routes again. The slew limits sit 5% under the
# specification's 80 ps (signal) and 50 ps (clock) for sign-off's own
# extraction, which read up to 3 ps more than the flow's in run r06. The
# settings live here rather than in flow/backend.mk, whose change would
# make the clock tree stage run again.
set ::size_eco_setup_margin 10.0
set ::size_eco_slew_limit   76.0
set ::size_eco_clock_limit  47.5
set ::size_eco_iterations   20
set ::size_eco_passes       3
set ::size_eco_hold_margin  3.0
# A signal net whose worst load reads this much more transition (ps) than
# its driver's output is wire-bound: in release run r11 the AND2x6 driver
# of _34528_ read 49.8 ps at its output and 87.1 ps at a load 46 um away,
# and the step from AND2x4 had left that load at 87.0 ps. Such a net takes
# a repeater if its far loads have this much setup slack (ps) to give: a
# BUFx12f stage read 18 to 30 ps at SS in release run r13's sign-off paths,
# and 10 ps of margin stays. At 40 ps, r13 left wire37406's 27 loads (far
# ones at 38.4 ps of slack) alone, and all 13 of its transition misses at
# sign-off were on that net.
set ::size_eco_wire_bound      20.0
set ::size_eco_repeater_slack  30.0
set ::size_eco_repeater_master BUFx12f_ASAP7_75t_SL
# Drivers whose repeater was taken out again, unrouted
set ::size_eco_no_repeat {}
# From route_vt_eco.tcl, sourced in the same scope
set ::size_eco_spef     $vt_eco_spef
set ::size_eco_hold_min $vt_eco_hold_min
set ::size_eco_report   [open $::env(REPORTS_DIR)/5_3_size_eco.rpt w]

source [file join [file dirname [file normalize [info script]]] access_catalog.tcl]

source [file join [file dirname [file normalize [info script]]] slew_scan.tcl]

proc size_eco_line {line} {
  utl::report "route_size_eco: $line"
  puts $::size_eco_report $line
  flush $::size_eco_report
}

# The timer's figures after swapMaster were unsound in one session
# (route_vt_eco.tcl), so each step reads the parasitics again before it
# judges.
proc size_eco_reread {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::size_eco_spef
  }
}

proc size_eco_summary {label} {
  lassign [pcu_slew_scan 1e9 1e9] signal clock
  size_eco_line [format "%-14s setup %6.1f ps, hold %5.1f ps, %3d signal pins over 80 ps, %2d clock pins over 50 ps" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $signal $clock]
}

# A cell whose output carries a clock belongs to the tree
proc size_eco_is_tree {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin ne "" && [llength [get_property $pin clocks]] > 0} {
        return 1
      }
    }
  }
  return 0
}

# Worst hold slack at a cell's outputs, in ps, or "" where none is timed
proc size_eco_hold_at {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [sta::find_pin [$iterm getName]] slack_min]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Undo each change that brought hold at the cell's outputs under the margin
# and below its figure before the change. Judged by the margin alone
# (first trial on release run r09's routed database), the upsized clock
# driver of the worst tree pin was undone.
proc size_eco_undo_hold {changes before} {
  upvar 1 $changes list
  set block [ord::get_db_block]
  set undone 0
  dict for {name old} $list {
    set inst  [$block findInst $name]
    set after [size_eco_hold_at $inst]
    set prior [dict get $before $name]
    if {$after ne "" && $after < $::size_eco_hold_min && ($prior eq "" || $after < $prior - 0.5)} {
      size_eco_line [format "  undone  %-40s hold %s ps before, %.1f ps after" $name \
        [expr {$prior eq "" ? "untimed" : [format %.1f $prior]}] $after]
      $inst swapMaster [[ord::get_db] findMaster $old]
      dict unset list $name
      incr undone
    }
  }
  return $undone
}

size_eco_reread
size_eco_summary before

# ----------------------------------------------------------------------------
# 1. Setup by threshold swap
# ----------------------------------------------------------------------------

set setup_swaps [dict create]
set hold_before [dict create]
for {set round 1} {$round <= 4} {incr round} {
  # The paths are read in full, and hold at each candidate, before any
  # swap, since a swap frees the timer's paths (a crash in the first
  # trial) and leaves its figures unsound until the parasitics are read
  # again.
  set names {}
  foreach path [find_timing_paths -path_delay max -slack_max $::size_eco_setup_margin \
                  -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        lappend names [get_full_name $cell]
      }
    }
  }
  set candidates {}
  foreach name [lsort -unique $names] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [dict exists $setup_swaps $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
      continue
    }
    set twin [[ord::get_db] findMaster $twin]
    if {$twin eq "NULL" || [size_eco_is_tree $inst]} {
      continue
    }
    dict set hold_before $name [size_eco_hold_at $inst]
    lappend candidates [list $inst $master $twin]
  }
  set count 0
  foreach candidate $candidates {
    lassign $candidate inst master twin
    $inst swapMaster $twin
    dict set setup_swaps [$inst getName] $master
    incr count
  }
  size_eco_reread
  size_eco_line "setup round $round: $count cells to SLVT, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  if {$count == 0 || [sta::worst_slack_cmd max] * 1e12 >= $::size_eco_setup_margin} {
    break
  }
}
set undone [size_eco_undo_hold setup_swaps $hold_before]
size_eco_reread
size_eco_line "setup: [dict size $setup_swaps] cells to SLVT, $undone undone for hold"
size_eco_summary "after setup"

# ----------------------------------------------------------------------------
# 2. and 3. Transition by upsizing, and routing, in up to two passes
# ----------------------------------------------------------------------------

# Drives of the same function and threshold above a master's, smallest
# first. Release run r11 offered three and left scan_in_buffer_8 at
# 88.7 ps on its third (BUFx6f), where BUFx10 read 74.1 ps a pass later.
proc size_eco_larger_masters {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} $name -> family drive fast flavour]} {
    return {}
  }
  set larger {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${family}x(\\d+)(f?)_${flavour}\$" [$master getName] -> size f]
          && ($size > $drive || ($size == $drive && $f ne "" && $fast eq ""))} {
        lappend larger [list [expr {$size + ($f ne "" ? 0.5 : 0)}] $master]
      }
    }
  }
  return [lmap entry [lsort -real -index 0 $larger] {lindex $entry 1}]
}

# Worst transition at the loads of a cell's outputs, in ps
proc size_eco_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        set slew [get_property [sta::find_pin [$load getName]] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set port [sta::find_pin [$bterm getName]]
      if {$port ne "NULL" && $port ne ""} {
        set slew [get_property $port slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  return $worst
}

# Drivers of pins over the limits, with the worst transition at their
# loads, as {name {slew clocked}}, judged on the block as it stands in a
# session of its own (size_eco_judge.tcl) from the latest extraction. The
# figures of the fresh session go to the report under the label.
proc size_eco_drivers {label} {
  set odb $::env(RESULTS_DIR)/5_3_size_eco_judge.odb
  set out $::env(RESULTS_DIR)/5_3_size_eco_judge.tsv
  write_db $odb
  file delete $out
  set ::env(JUDGE_ODB)          $odb
  set ::env(JUDGE_SPEF)         $::size_eco_spef
  set ::env(JUDGE_SDC)          $::env(RESULTS_DIR)/5_1_grt.sdc
  set ::env(JUDGE_OUT)          $out
  set ::env(JUDGE_SIGNAL_LIMIT) $::size_eco_slew_limit
  set ::env(JUDGE_CLOCK_LIMIT)  $::size_eco_clock_limit
  set log $::env(LOG_DIR)/5_3_size_eco_judge.log
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::pcu_eco_scripts size_eco_judge.tcl] >& $log
  file delete $odb
  set drivers [dict create]
  set summary ""
  if {[file exists $out]} {
    set handle [open $out]
    foreach line [split [string trim [read $handle]] "\n"] {
      set fields [split $line "\t"]
      switch -- [lindex $fields 0] {
        driver  { dict set drivers [lindex $fields 1] [lrange $fields 2 3] }
        summary { set summary [lrange $fields 1 4] }
      }
    }
    close $handle
  }
  if {[llength $summary] != 4} {
    utl::error FLW 963 "route_size_eco: the judging session wrote no summary ($log)"
  }
  lassign $summary signal clock setup hold
  size_eco_line [format "%-14s setup %6.1f ps, hold %5.1f ps, %3d signal pins over 80 ps, %2d clock pins over 50 ps (fresh session)" \
    $label $setup $hold $signal $clock]
  return $drivers
}

# The upper clock nets (clock_route.tcl) with wire on a cell's pins, by
# name. Routing here takes a resized cell's nets off and routes them again
# with the signal nets, which need not keep to M6 and M7, so such a driver
# is left to stage 5_4_eco (route_pin_eco.tcl), which resizes in place and
# keeps the wire.
proc size_eco_upper_nets_of {inst} {
  cr_init
  set wired [lindex [pcu_upper_nets_by_wire] 0]
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $wired $net] >= 0} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Each driver takes the smallest larger drive that the timer, on the
# present wires, reads within its limit at every load, or the largest. In
# the first trial one step up left two of 17 nets over 80 ps at sign-off
# (88.4 ps at place22383/A, from 95.5 ps). A clock net that the largest
# drive leaves over its limit is wire-bound and is left as it is: double width and spacing on M6 and M7 raised the worst load of
# such a net from 52.3 to 54.6 ps once routed again (fourth trial).
proc size_eco_resize {drivers} {
  set block   [ord::get_db_block]
  set resized [dict create]
  set before  [dict create]
  set clocked_cells {}
  set hold_whole [expr {[sta::worst_slack_cmd min] * 1e12}]
  dict for {name entry} $drivers {
    lassign $entry slew clocked
    set inst    [$block findInst $name]
    set old     [[$inst getMaster] getName]
    set larger  [size_eco_larger_masters $old]
    set limit   [expr {$clocked ? $::size_eco_clock_limit : $::size_eco_slew_limit}]
    set upper   {}
    if {$clocked} {
      set upper [size_eco_upper_nets_of $inst]
    }
    if {[llength $upper] > 0} {
      size_eco_line [format "  kept    %-40s %-22s %5.1f ps, on upper clock nets %s: stage 5_4_eco resizes it with their wire kept" \
        $name $old $slew [join $upper {, }]]
      continue
    }
    if {[llength $larger] == 0} {
      size_eco_line [format "  kept    %-40s %-22s %5.1f ps, no larger drive" $name $old $slew]
      continue
    }
    dict set before $name [size_eco_hold_at $inst]
    foreach master $larger {
      $inst swapMaster $master
      set now [size_eco_load_slew $inst]
      if {$now <= $limit} {
        break
      }
    }
    dict set resized $name $old
    if {$clocked} {
      lappend clocked_cells $name
    }
    size_eco_line [format "  resized %-40s %-22s %5.1f ps -> %-22s %5.1f ps" $name $old $slew \
      [$master getName] $now]
  }
  size_eco_reread
  set undone [size_eco_undo_hold resized $before]

  # A clock driver's hold cost shows at the registers it clocks, not at its
  # own outputs. In release run r13 two steps of the tree's repair buffer
  # wire31465, to BUFx24, went with hold falling from -2.0 to -13.8 ps.
  set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
  set kept {}
  foreach name $clocked_cells {
    if {[dict exists $resized $name]} {
      lappend kept $name
    }
  }
  if {[llength $kept] > 0 && $hold_after < $::size_eco_hold_min && $hold_after < $hold_whole - 0.5} {
    foreach name $kept {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $resized $name]]
      dict unset resized $name
      incr undone
    }
    size_eco_reread
    size_eco_line [format "  undone  %d clock drivers, hold %.1f ps before, %.1f ps after, %.1f ps undone" \
      [llength $kept] $hold_whole $hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
  size_eco_line "transition: [dict size $drivers] drivers over the limits, [dict size $resized] resized, $undone undone for hold"
  return $resized
}

# Drivers over the limits split into those that a larger drive can mend
# and those that need a repeater: a signal net that is wire-bound, or whose
# driver has no larger drive. Clock nets stay with sizing; their
# distribution belongs to the tree stage.
proc size_eco_sort {drivers} {
  set block  [ord::get_db_block]
  set sized  [dict create]
  set repeat [dict create]
  dict for {name entry} $drivers {
    lassign $entry slew clocked
    set inst [$block findInst $name]
    if {$clocked} {
      dict set sized $name $entry
      continue
    }
    # A port's net takes no repeater (size_eco_repeat), so its driver takes
    # a larger drive: ring_out_data[60] read 81.7 ps at sign-off in release
    # run r18, 42 um from its BUFx3 driver
    set port 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
        set port 1
      }
    }
    if {$port} {
      dict set sized $name $entry
      continue
    }
    set out 0.0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set value [get_property [sta::find_pin [$iterm getName]] slew_max]
        if {$value ne "" && $value > $out} {
          set out $value
        }
      }
    }
    set loss [expr {[size_eco_load_slew $inst] - $out}]
    if {$loss > $::size_eco_wire_bound
        || [llength [size_eco_larger_masters [[$inst getMaster] getName]]] == 0} {
      dict set repeat $name [list $slew $out $loss]
    } else {
      dict set sized $name $entry
    }
  }
  return [list $sized $repeat]
}

# 2b. Each wire-bound net gives its far loads (those further from the
# driver than half the furthest one) to a repeater half-way from the
# driver to their centroid, so that each of the two nets carries about
# half of the wire. A net with a port, or whose far loads have less setup
# slack than size_eco_repeater_slack, is left as it is and listed.
# Returns the new repeaters, by name, with the driver that they serve.
# A point inside a memory or its halo goes to the nearest side outside
# them. In release run r13 route_repeater_1 and route_repeater_5 had their
# points on u_table_b, and the moved repeater's input net kept a spacing
# marker at the memory's edge through both passes.
proc size_eco_clear_of_macros {x y} {
  set block  [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
      continue
    }
    set sides [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                    [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  }
  return [list $x $y]
}

# The net at the head of a chain of non-inverting buffers that ends at net
proc size_eco_buffer_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Far loads of a wire-bound net whose slack leaves no room for a repeater
# move to the nearest buffer output of the same buffer tree (the same net
# at the head of non-inverting buffers), where that buffer stands at most
# half as far from the load as the net's driver; loads on buffers stay.
# In release run r18 the repair kept load_slew39759, whose net reached two
# clock gates' SE pins about 90 um from the driver, at 120.9 ps (far loads
# at 11.7 ps of setup slack), while scan-enable tree buffers stood 7 and
# 24 um from those pins. The old and new nets are routed again with the
# pass's other nets (::size_eco_moved_nets). Returns the count moved.
proc size_eco_move_loads {net far} {
  set block [ord::get_db_block]
  set root  [size_eco_buffer_root $net]
  lassign [[$net getFirstOutput] getAvgXY] found dx dy
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || $out eq $net || [llength [$out getBTerms]] > 0} {
      continue
    }
    if {[size_eco_buffer_root $out] eq $root} {
      lassign [[$inst findITerm Y] getAvgXY] found x y
      lappend candidates [list $out $x $y]
    }
  }
  set moved 0
  foreach iterm $far {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found lx ly
    set limit [expr {(abs($lx - $dx) + abs($ly - $dy)) / 2.0}]
    set best ""
    foreach candidate $candidates {
      lassign $candidate out x y
      set d [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$d <= $limit} {
        set limit $d
        set best $out
      }
    }
    if {$best eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect $best
    foreach touched [list $net $best] {
      if {[lsearch -exact $::size_eco_moved_nets $touched] < 0} {
        lappend ::size_eco_moved_nets $touched
      }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    size_eco_line [format "  moved   %-40s from %s to %s, %.1f um from its driver" [$iterm getName] \
      [$net getName] [$best getName] [expr {$limit / double($dbu)}]]
    incr moved
  }
  return $moved
}

proc size_eco_repeat {drivers} {
  set block    [ord::get_db_block]
  set master   [[ord::get_db] findMaster $::size_eco_repeater_master]
  set inserted [dict create]
  dict for {name entry} $drivers {
    lassign $entry slew out loss
    if {$name in $::size_eco_no_repeat} {
      size_eco_line [format "  kept    %-40s %5.1f ps, its repeater was not routed" $name $slew]
      continue
    }
    set inst [$block findInst $name]
    set drive ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set drive $iterm
      }
    }
    set net [$drive getNet]
    if {[llength [$net getBTerms]] > 0} {
      size_eco_line [format "  kept    %-40s %5.1f ps, its net has a port" $name $slew]
      continue
    }
    lassign [$drive getAvgXY] found dx dy
    set loads {}
    set reach 0
    foreach iterm [$net getITerms] {
      if {$iterm ne $drive} {
        lassign [$iterm getAvgXY] found x y
        set d [expr {abs($x - $dx) + abs($y - $dy)}]
        lappend loads [list $iterm $x $y $d]
        set reach [expr {max($reach, $d)}]
      }
    }
    set far {}
    set sx 0.0
    set sy 0.0
    set slack ""
    foreach load $loads {
      lassign $load iterm x y d
      if {$d > $reach / 2.0} {
        lappend far $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set value [get_property [sta::find_pin [$iterm getName]] slack_max]
        if {$value ne "" && ($slack eq "" || $value < $slack)} {
          set slack $value
        }
      }
    }
    if {[llength $far] == 0} {
      size_eco_line [format "  kept    %-40s %5.1f ps, no load away from the driver" $name $slew]
      continue
    }
    if {$slack ne "" && $slack < $::size_eco_repeater_slack} {
      set moved [size_eco_move_loads $net $far]
      size_eco_line [format "  kept    %-40s %5.1f ps, far loads at %.1f ps of setup slack; %d of %d far loads moved" \
        $name $slew $slack $moved [llength $far]]
      continue
    }
    set px [expr {round(($dx + $sx / [llength $far]) / 2.0)}]
    set py [expr {round(($dy + $sy / [llength $far]) / 2.0)}]
    lassign [size_eco_clear_of_macros $px $py] px py
    set k 0
    while {[$block findInst "route_repeater_$k"] ne "NULL" || [$block findNet "route_repeater_${k}_net"] ne "NULL"} {
      incr k
    }
    set buffer [odb::dbInst_create $block $master "route_repeater_$k"]
    set branch [odb::dbNet_create $block "route_repeater_${k}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr {$px - [$master getWidth] / 2}] [expr {$py - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    dict set inserted [$buffer getName] $name
    set dbu [$block getDbUnitsPerMicron]
    size_eco_line [format "  repeat  %-40s %5.1f ps (%.1f ps lost on the wire), %d of %d loads to %s at %.1f %.1f um" \
      $name $slew $loss [llength $far] [llength $loads] [$buffer getName] \
      [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
  }
  if {[dict size $inserted] > 0} {
    global_connect
  }
  size_eco_line "repeaters: [dict size $drivers] wire-bound nets, [dict size $inserted] repeaters"
  return $inserted
}

# The router's remaining markers in a report: their nets are routed again.
# Where a marker lies against a memory's obstruction, the router met it
# again on the same guide (release run r09's M3 spacing at the bottom edge
# of u_table_b, kept after 20 rounds of the first trial of this stage), and
# with the marker's own area blocked it put the same via on the same M2
# track 0.47 um further west (second trial). The marker's layer is
# therefore blocked for the new route in a band along the whole memory
# edge, from the macro to one M3 pitch beyond the marker, and the net's
# global route is made again. Net names may have taken the suffix of
# net_names.tcl since the router wrote them.
proc size_eco_markers {report} {
  set block     [ord::get_db_block]
  set dbu       [$block getDbUnitsPerMicron]
  set marked    {}
  set obstacles {}
  if {![file exists $report]} {
    return [list $marked $obstacles]
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {- srcs x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set macro ""
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {[regexp {^net:(.+)$} $src -> name]} {
        foreach candidate [list $name ${name}_net] {
          set net [$block findNet $candidate]
          if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $marked $net] < 0} {
            lappend marked $net
            break
          }
        }
      } elseif {[regexp {^inst:(.+)$} $src -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set macro $inst
        }
      }
    }
    if {$macro eq ""} {
      continue
    }
    set box [$macro getBBox]
    lassign [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}] \
      mx1 my1 mx2 my2
    set grow 0.036
    set near 0.05
    if {abs($y2 - $my1) < $near} {
      set band [list $mx1 [expr {$y1 - $grow}] $mx2 $my1]
    } elseif {abs($y1 - $my2) < $near} {
      set band [list $mx1 $my2 $mx2 [expr {$y2 + $grow}]]
    } elseif {abs($x2 - $mx1) < $near} {
      set band [list [expr {$x1 - $grow}] $my1 $mx1 $my2]
    } elseif {abs($x1 - $mx2) < $near} {
      set band [list $mx2 $my1 [expr {$x2 + $grow}] $my2]
    } else {
      set band [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    }
    lappend obstacles [concat [list [[[ord::get_db] getTech] findLayer $layer]] \
      [lmap v $band {expr {round($v * $dbu)}}]]
  }
  return [list $marked $obstacles]
}

# The detailed router on the repaired block. Release runs r16 and r18
# stopped here with DRT-1231 (a pin without access point) on cells that the
# repair had not touched, and once stopped the router cannot route again in
# the same session (size_eco_trial.tcl). Before the route, trials in child
# sessions route the block as it stands; each pin that stops a trial sends
# the signal nets of its cell to be taken off and routed again from their
# guides, as the sign-off tool's notes on closing (signoff help closing,
# "asap7, at 20,000 cells and more") give for nets named by DRT-1231, and
# the next trial starts with them off. Once a trial has routed, this
# session takes the same nets off and routes the same block; a stop here
# ends the stage, with the database written for study. The pin-access
# catalog is cleared for each route (access_catalog.tcl).
#
# The upper clock nets' fixed wire is set aside as special wire for the
# route, as in the flow's detailed routing (flow/scripts/clock_route.tcl):
# as nets with their double-spacing rule, they met the signal wire that
# had been routed against the special wire at the default spacing, and the
# router began from 606 markers in variant v16 and 637 in release run r16
# (120 in release run r14, before the clock passes), ripping up signal
# nets round them.
set ::size_eco_trials 4
proc size_eco_detailed_route {label args} {
  set block [ord::get_db_block]
  cr_init
  set upper [pcu_require_upper_wire "route_size_eco: routing $label"]

  set odb   $::env(RESULTS_DIR)/5_3_size_eco_trial.odb
  set list  $::env(RESULTS_DIR)/5_3_size_eco_trial_$label.nets
  set out   $::env(RESULTS_DIR)/5_3_size_eco_trial_$label.tsv
  set names {}
  write_db $odb
  for {set trial 1} {1} {incr trial} {
    set handle [open $list w]
    puts $handle [join $names "\n"]
    close $handle
    file delete $out
    set log $::env(LOG_DIR)/5_3_size_eco_trial_${label}_$trial.log
    set ::env(TRIAL_ODB)  $odb
    set ::env(TRIAL_NETS) $list
    set ::env(TRIAL_OUT)  $out
    set ::env(TRIAL_ARGS) [lreplace $args 1 1 $::env(REPORTS_DIR)/5_3_size_eco_trial_$label.rpt]
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file join $::pcu_eco_scripts size_eco_trial.tcl] >& $log
    set pins    {}
    set verdict ""
    if {[file exists $out]} {
      set handle [open $out]
      foreach line [split [string trim [read $handle]] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
          pin     { lappend pins [lindex $fields 1] }
          verdict { set verdict [lindex $fields 1] }
          default { utl::error FLW 967 "route_size_eco: unread line from the routing trial: $line" }
        }
      }
      close $handle
    }
    if {$verdict eq "routed"} {
      size_eco_line "routing: trial $trial routed, with [llength $names] nets taken off"
      break
    }
    if {$verdict ne "stopped" || [llength $pins] == 0} {
      utl::error FLW 964 "route_size_eco: routing trial $trial gave no verdict or no pin ($log)"
    }
    if {$trial == $::size_eco_trials} {
      utl::error FLW 968 "route_size_eco: routing trial $trial stopped at [join $pins {, }]; no trial is left"
    }
    set added 0
    foreach pin [lsort -unique $pins] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 965 "route_size_eco: no cell for pin $pin of DRT-1231"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[pcu_wired_signal $net] && [lsearch -exact $upper $net] < 0
            && [lsearch -exact $names [$net getName]] < 0} {
          lappend names [$net getName]
          incr added
        }
      }
    }
    size_eco_line "routing: trial $trial stopped with DRT-1231 at [join [lsort -unique $pins] {, }]; $added nets of those cells to be taken off"
    if {$added == 0} {
      utl::error FLW 969 "route_size_eco: DRT-1231 at [join $pins {, }], whose nets are off already"
    }
  }
  file delete $odb

  set taken [pcu_take_off_wires $names]
  lassign [pcu_clear_access] highest pins ports
  size_eco_line "routing: $taken nets taken off; pin-access catalog cleared (indices 0 to $highest on $pins master pins, $ports port access points)"
  set aside [cr_set_aside [pcu_require_upper_wire "route_size_eco: routing $label"]]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    write_db $::env(RESULTS_DIR)/5_3_size_eco_stopped_$label.odb
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $output]]
    utl::error FLW 966 "route_size_eco: the detailed router stopped after a trial had routed ($message) [join $pins {; }]"
  }
  cr_check_connected [cr_take_back $aside] "eco routing"
}

# The clock passes' procedures (cr_set_aside, cr_take_back, the
# connectivity check) and the list of upper nets in RESULTS_DIR/clock_route
set ::env(CLOCK_ROUTE_PASS) procs
source [file join [file dirname [file normalize [info script]]] clock_route.tcl]

# OpenROAD's incremental global router destroys, when it ends
# (global_route -end_incremental), the wire of every net that it holds as
# changed (GlobalRouter::updateDirtyNets), and of every net that crosses a
# routing cell left over capacity, which it routes again. A net counts as
# changed when a cell on it moves or changes master, when one of its pins
# is connected or disconnected, and when the detailed router writes new
# access points on one of its pins. The router does that as the global
# route ends, once a detailed route has run in the same session
# (TritonRoute::updateDirtyPAData): for each cell of a new or changed
# unique class of cells (master, orientation, place on the tracks) and for
# the cells abutting a changed cell in its row. So from the second pass
# on, a resize here takes the wire off nets that no step touched: in run
# r23's filler stage (2fb89a4) the third pass resized place21454 to BUFx10
# and six upper clock nets, on the long-wire buffers wire31948, wire31950
# and wire31954, lost their wire. The upper nets' wire is therefore
# detached from its nets while that router runs and attached again after
# it; each upper net must have its wire on the way in
# (pcu_require_upper_wire, access_catalog.tcl). The probe
# runs/probes/pin_access_wire_loss.tcl shows the loss on a routed block
# and its absence with the wire detached. size_eco_hold_upper returns
# {net wire-id} lines for size_eco_release_upper.
proc size_eco_hold_upper {label} {
  cr_init
  set held {}
  foreach net [pcu_require_upper_wire "route_size_eco: $label, before the global route"] {
    set wire [$net getWire]
    lappend held [list [$net getName] [$wire getId]]
    $wire detach
  }
  return $held
}

proc size_eco_release_upper {held} {
  set block [ord::get_db_block]
  foreach entry $held {
    lassign $entry name id
    set net  [$block findNet $name]
    set wire [odb::dbWire_getWire $block $id]
    if {$net eq "NULL" || $wire eq "NULL" || [$wire getNet] ne "NULL" || [$net getWire] ne "NULL"} {
      utl::error FLW 947 "route_size_eco: the upper clock wire of $name cannot be attached again"
    }
    $wire attach $net
  }
}

# Legalization of the resized cells and incremental routing of their nets
# and of the marked ones. Returns the router's report.
proc size_eco_route {pass resized marked obstacles} {
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
  set_global_routing_layer_adjustment M2-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.10
  set held [size_eco_hold_upper "routing $pass"]
  global_route -start_incremental

  set blocked {}
  foreach obstacle $obstacles {
    lappend blocked [odb::dbObstruction_create $block {*}$obstacle]
    size_eco_line "routing: [[lindex $obstacle 0] getName] blocked at [lrange $obstacle 1 end] (dbu) for the new route"
  }
  if {[llength $blocked] > 0} {
    foreach net $marked {
      set iterm [lindex [$net getITerms] end]
      $iterm disconnect
      $iterm connect $net
    }
  }

  # Only the resized cells, and what they push, may move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $resized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set wanted [dict create]
  dict for {name old} $resized {
    if {[string match route_repeater_* $name]} {
      dict set wanted $name [[$block findInst $name] getLocation]
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  dict for {name location} $wanted {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    size_eco_line [format "  placed  %-40s %.1f um from its point" $name \
      [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
  }

  set nets $marked
  dict for {name old} $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # The incremental global router routes only nets that change while it
  # runs. The repeaters and their nets are made before it starts, and in
  # variant t2 four repeater nets whose cells stayed in their routing cells
  # got no guides and no wire. Each net is therefore touched here. Routing
  # them in a global_route of their own instead left the router's net table
  # holding only those nets, and the next pass crashed in legalization
  # (release run r14).
  foreach net $nets {
    set iterm [lindex [$net getITerms] end]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  size_eco_line "routing: [llength $nets] nets routed again, [llength $marked] of them from the router's markers"
  global_route -end_incremental
  size_eco_release_upper $held

  set unguided {}
  foreach net $nets {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided] > 0} {
    set guides 0
    foreach name $unguided {
      incr guides [pcu_box_guides [$block findNet $name]]
    }
    size_eco_line "routing: [llength $unguided] nets without guides: $unguided; $guides guides drawn over their pins' box (access_catalog.tcl)"
  }

  set report $::env(REPORTS_DIR)/5_3_size_eco_drc_$pass.rpt
  file delete $report
  set args [list -output_drc $report -droute_end_iter $::size_eco_iterations -verbose 1]
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  size_eco_detailed_route $pass {*}$args
  foreach obstruction $blocked {
    odb::dbObstruction_destroy $obstruction
  }
  set markers 0
  if {[file exists $report]} {
    set handle [open $report]
    set markers [llength [regexp -all -inline {violation type:} [read $handle]]]
    close $handle
  }
  size_eco_line "routing: $markers markers left"

  # Release run r12's first pass (12 repeaters, 10 resized drivers) ended
  # with zero markers and a repeater's output net without a wire, in each of
  # three tries; marking the net changed and routing it again did not route
  # it. A repeater with a net that has no wire is taken out again: its
  # loads go back to the driver's net, which is routed again. Any other
  # net without a wire is marked changed and routed again.
  set bare [size_eco_bare_nets]
  if {[llength $bare] > 0} {
    size_eco_line "routing: [llength $bare] nets without a wire: [lmap net $bare {$net getName}]"

    # Kept for study, since the cause is not known
    write_db $::env(RESULTS_DIR)/5_3_size_eco_bare_$pass.odb
    set repeaters {}
    set others {}
    foreach net $bare {
      set owner ""
      foreach iterm [$net getITerms] {
        if {[string match route_repeater_* [[$iterm getInst] getName]]} {
          set owner [[$iterm getInst] getName]
        }
      }
      if {$owner ne ""} {
        lappend repeaters $owner
      } else {
        lappend others [$net getName]
      }
    }
    set held [size_eco_hold_upper "routing ${pass}b"]
    global_route -start_incremental
    foreach name [lsort -unique $repeaters] {
      set buffer [$block findInst $name]
      set input  [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      set loads  {}
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          lappend loads $iterm
        }
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
      set driver [$input getFirstOutput]
      if {$driver ne "NULL"} {
        lappend ::size_eco_no_repeat [[$driver getInst] getName]
      }
      size_eco_line "  removed $name, [llength $loads] loads back on [$input getName]"
    }
    foreach name $others {
      set net   [$block findNet $name]
      set iterm [lindex [$net getITerms] end]
      $iterm disconnect
      $iterm connect $net
    }
    global_route -end_incremental
    size_eco_release_upper $held
    set report $::env(REPORTS_DIR)/5_3_size_eco_drc_${pass}b.rpt
    file delete $report
    lset args 1 $report
    size_eco_detailed_route ${pass}b {*}$args
    set markers 0
    if {[file exists $report]} {
      set handle [open $report]
      set markers [llength [regexp -all -inline {violation type:} [read $handle]]]
      close $handle
    }
    size_eco_line "routing: [llength [size_eco_bare_nets]] nets without a wire and $markers markers after routing them again"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_3_size_eco_antennas_$pass.log
  if {![design_is_routed -verbose]} {
    write_db $::env(RESULTS_DIR)/5_3_size_eco_unrouted_$pass.odb
    utl::error FLW 961 "route_size_eco: nets left unrouted"
  }
  return $report
}

# Signal nets of two pins or more that have no wire
proc size_eco_bare_nets {} {
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare $net
    }
  }
  return $bare
}

# The second pass judges the routed result of the first, from a new
# extraction: in the first trial a resized driver's net read 76.8 ps before
# and 81.8 ps at sign-off after it was routed again.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set pass 1} {$pass <= $::size_eco_passes} {incr pass} {
  size_eco_line "pass $pass"
  set ::size_eco_moved_nets {}
  lassign [size_eco_sort [size_eco_drivers "judged"]] sized repeat
  set resized  [size_eco_resize $sized]
  set inserted [size_eco_repeat $repeat]
  lassign [size_eco_markers $drc_report] marked obstacles
  foreach net $::size_eco_moved_nets {
    if {[lsearch -exact $marked $net] < 0} {
      lappend marked $net
    }
  }

  # Hold, once, before the first routing. Detailed routing took release run
  # r18 from +2.7 ps of hold at global route to -7.4 ps. The new buffers are
  # legalized and routed with the rest.
  if {$pass == 1} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set names [$inst getName] 1
    }
    if {[catch {repair_timing -hold -hold_margin $::size_eco_hold_margin -setup_margin $::size_eco_setup_margin} message]} {
      size_eco_line "hold: repair stopped: $message"
    }
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $names [$inst getName]]} {
        dict set inserted [$inst getName] [[$inst getMaster] getName]
        incr added
      }
    }
    size_eco_line "hold: $added buffers"
  }

  if {[dict size $resized] == 0 && [dict size $inserted] == 0 && [llength $marked] == 0} {
    size_eco_line "pass $pass: no driver to resize or repeat and no marker"
    break
  }
  # The new repeaters move and take their nets along as the resized cells do
  set drc_report [size_eco_route $pass [dict merge $resized $inserted] $marked $obstacles]

  # Extraction of the new routes, as in route_vt_eco.tcl
  set odb $::env(RESULTS_DIR)/5_3_size_eco_$pass.odb
  write_db $odb
  set ::size_eco_spef $::env(RESULTS_DIR)/5_3_size_eco_$pass.spef
  pcu_extract_routed $odb $::size_eco_spef $::env(LOG_DIR)/5_3_size_eco_extract_$pass.log
  file delete $odb
  size_eco_reread
  size_eco_summary "after pass $pass"
}
size_eco_drivers "at the end"
close $::size_eco_report
