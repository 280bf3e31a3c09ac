# ============================================================================
# route_pin_eco.tcl  Transition repair by upsizing in place, wires kept
# ============================================================================
# The stage after the filler stage (make eco). Reads results/5_route.odb
# and writes results/5_4_eco.odb, which the finish stage reads, with its
# figures in reports/5_4_eco.rpt.
#
# The filler stage's repair (route_size_eco.tcl) routes every net of a
# resized cell again. On a long net the incremental global router can then
# choose lower layers: in run r20b the 75 um scan_enable trunk driven by
# wire31942 went from M6 to M3 to M5 for half its length once its driver
# had been resized and legalized one row up, and its far load rose from
# 80.7 to 137.8 ps (runs/r20_release.rst). This stage keeps the wire of a
# net whose driver it resizes:
#
# 1. The block is extracted and judged in a fresh session
#    (size_eco_judge.tcl) against the repair's limits.
# 2. The driver of each pin over its limit (signal or clock) may take a
#    larger drive of its function and threshold at the same origin and
#    orientation, only where the new master's pins hold every M1 shape
#    that the wires of the cell's nets put on its pins, at least M1's
#    spacing from the master's other M1 shapes. Its nets then keep their
#    wire, the upper clock wire on M6 and M7 included, and the extraction
#    of their wire still holds. The smallest such master that the timer
#    reads within the limit at every load is taken, or the largest, with
#    the block's worst setup and hold slack checked.
# 3. The cells that the wider master overlaps move right within the row,
#    over filler cells only (those go); a fixed cell, a clock tree cell or
#    the row's end ends the search. The moved cells' nets lose their wire
#    and the detailed router routes them again from their guides, with
#    box guides (access_catalog.tcl) where a pin has left its routing
#    cell. Trials in child sessions (size_eco_trial.tcl) find the pins of
#    DRT-1231, as in the repair's routing; the upper clock wire is set
#    aside meanwhile (clock_route.tcl), and each upper clock net must have
#    its wire before each route (pcu_require_upper_wire,
#    access_catalog.tcl). This stage runs no incremental global route, the
#    step that takes the wire off nets whose pins the detailed router gave
#    new access points (route_size_eco.tcl, size_eco_hold_upper).
# 4. Filler cells close the rows again, the block is extracted and judged
#    again, and every resized driver's nets and every routed net must
#    reach all their terminals.
#
# A block with no pin over the limit, or no driver that can take a larger
# drive this way, passes through unchanged.

# With PIN_ECO_PASS=procs the procedures are defined and nothing runs
# (for probes on a loaded block).
set ::pin_eco_scripts [file dirname [file normalize [info script]]]
source [file join $::pin_eco_scripts net_names.tcl]
source [file join $::pin_eco_scripts access_catalog.tcl]
set ::env(CLOCK_ROUTE_PASS) procs
source [file join $::pin_eco_scripts clock_route.tcl]

# The repair's limits (route_size_eco.tcl): 5% under the specification's
# 80 ps (signal) and 50 ps (clock) for sign-off's own extraction
set ::pin_eco_slew_limit  76.0
set ::pin_eco_clock_limit 47.5
set ::pin_eco_setup_min   10.0
set ::pin_eco_hold_min    3.0
# How far (um) right of the driver the row is searched for room
set ::pin_eco_reach       10.0
set ::pin_eco_iterations  20
set ::pin_eco_trials      4

proc pin_eco_line {line} {
  if {[info exists ::pin_eco_report]} {
    puts $::pin_eco_report $line
    flush $::pin_eco_report
  }
  utl::report "pin_eco: $line"
}

# ----------------------------------------------------------------------------
# Extraction and judging, each in a session of its own
# ----------------------------------------------------------------------------

# As pcu_extract_routed in route_vt_eco.tcl, which cannot be sourced alone
# (it runs the threshold swap). Extraction orders the wires of every net it
# reads, so it runs on a written database with this session's net names.
proc pin_eco_extract {odb spef log} {
  set tcl [file rootname $spef]_extract.tcl
  set handle [open $tcl w]
  puts $handle "read_db $odb"
  puts $handle "source [file join $::pin_eco_scripts net_names.tcl]"
  puts $handle "pcu_unique_net_names"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $spef"
  close $handle
  file delete $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $tcl >& $log
  if {![file exists $spef]} {
    utl::error FLW 980 "route_pin_eco: extraction wrote no $spef ($log)"
  }
}

# Writes the block, extracts it and judges it in a fresh session. Returns
# {drivers summary}: drivers as {name {slew clocked}}, summary as
# {signal pins over 80 ps, clock pins over 50 ps, setup ps, hold ps}.
proc pin_eco_judge {label} {
  set odb  $::env(RESULTS_DIR)/5_4_eco_$label.odb
  set spef $::env(RESULTS_DIR)/5_4_eco_$label.spef
  set out  $::env(RESULTS_DIR)/5_4_eco_judge_$label.tsv
  write_db $odb
  pin_eco_extract $odb $spef $::env(LOG_DIR)/5_4_eco_extract_$label.log
  file delete $out
  set ::env(JUDGE_ODB)          $odb
  set ::env(JUDGE_SPEF)         $spef
  set ::env(JUDGE_SDC)          $::env(RESULTS_DIR)/5_route.sdc
  set ::env(JUDGE_OUT)          $out
  set ::env(JUDGE_SIGNAL_LIMIT) $::pin_eco_slew_limit
  set ::env(JUDGE_CLOCK_LIMIT)  $::pin_eco_clock_limit
  set log $::env(LOG_DIR)/5_4_eco_judge_$label.log
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    [file join $::pin_eco_scripts size_eco_judge.tcl] >& $log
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
        default { utl::error FLW 981 "route_pin_eco: unread line from the judging session: $line" }
      }
    }
    close $handle
  }
  if {[llength $summary] != 4} {
    utl::error FLW 982 "route_pin_eco: the judging session wrote no summary ($log)"
  }
  lassign $summary signal clock setup hold
  pin_eco_line [format "%-10s setup %6.1f ps, hold %5.1f ps, %3d signal pins over 80 ps, %2d clock pins over 50 ps, %d drivers over the limits (fresh session)" \
    $label $setup $hold $signal $clock [dict size $drivers]]
  return [list $drivers $summary $spef]
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# A box of the master's own coordinates placed as the cell stands
proc pin_eco_place_box {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  switch -- [$inst getOrient] {
    R0   {}
    MX   { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    MY   { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    R180 {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    default { utl::error FLW 983 "route_pin_eco: orientation [$inst getOrient] of [$inst getName] not handled" }
  }
  lassign [$inst getLocation] x y
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# The cell's M1 shapes as {owner x0 y0 x1 y1}: owner is the pin's name, or
# "" for the master's obstructions
proc pin_eco_m1_shapes {inst} {
  set shapes {}
  foreach iterm [$inst getITerms] {
    foreach box [cr_iterm_boxes $iterm] {
      lassign $box layer x0 y0 x1 y1
      if {$layer eq "M1"} {
        lappend shapes [list [[$iterm getMTerm] getName] $x0 $y0 $x1 $y1]
      }
    }
  }
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M1"} {
      lappend shapes [list "" {*}[pin_eco_place_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $shapes
}

proc pin_eco_touch {a0 a1 a2 a3 b0 b1 b2 b3} {
  return [expr {$a0 <= $b2 && $b0 <= $a2 && $a1 <= $b3 && $b1 <= $a3}]
}

# Distance between two boxes (0 where they touch or overlap)
proc pin_eco_gap {a0 a1 a2 a3 b0 b1 b2 b3} {
  set dx [expr {max(0, $b0 - $a2, $a0 - $b2)}]
  set dy [expr {max(0, $b1 - $a3, $a1 - $b3)}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

# Smallest distance from a box to the cell's M1 shapes that belong to
# another owner than pin
proc pin_eco_clearance {shapes pin x0 y0 x1 y1} {
  set least ""
  set whom  ""
  foreach shape $shapes {
    lassign $shape owner s0 s1 s2 s3
    if {$owner ne $pin} {
      set gap [pin_eco_gap $x0 $y0 $x1 $y1 $s0 $s1 $s2 $s3]
      if {$least eq "" || $gap < $least} {
        set least $gap
        set whom  [expr {$owner eq "" ? "an obstruction" : "pin $owner"}]
      }
    }
  }
  return [list $least $whom]
}

# The M1 shapes of the cell's wired nets that overlap its pins, read with
# the master that the cell has now, as {pin x0 y0 x1 y1 clearance
# contacts}: clearance is the distance to the master's other M1 shapes,
# contacts the overlaps with the pin's shapes. A via's M1 pad may reach
# beyond the pin (wire31942/A in release run r20: 11 nm above the stub).
proc pin_eco_landings {inst} {
  set landings {}
  set shapes [pin_eco_m1_shapes $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![pcu_wired_signal $net]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    foreach node [cr_wire_nodes [$net getWire]] {
      foreach box [lindex $node 1] {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne "M1"} {
          continue
        }
        set contacts {}
        foreach shape $shapes {
          lassign $shape owner s0 s1 s2 s3
          set c0 [expr {max($x0, $s0)}]
          set c1 [expr {max($y0, $s1)}]
          set c2 [expr {min($x1, $s2)}]
          set c3 [expr {min($y1, $s3)}]
          if {$owner eq $pin && $c0 < $c2 && $c1 < $c3} {
            lappend contacts [list $c0 $c1 $c2 $c3]
          }
        }
        if {[llength $contacts] > 0} {
          set clearance [lindex [pin_eco_clearance $shapes $pin $x0 $y0 $x1 $y1] 0]
          lappend landings [list $pin $x0 $y0 $x1 $y1 $clearance $contacts]
        }
      }
    }
  }
  return $landings
}

# "" where each landing's contacts lie inside M1 shapes of its own pin of
# the cell's present master, and it stands as far from the master's other M1 shapes as
# M1's spacing or as on the old master; else the reason
proc pin_eco_fits {inst landings} {
  set spacing [[$::cr_tech findLayer M1] getSpacing]
  set shapes  [pin_eco_m1_shapes $inst]
  foreach landing $landings {
    lassign $landing pin x0 y0 x1 y1 old contacts
    set where "the wire's M1 at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] on $pin"
    foreach contact $contacts {
      lassign $contact c0 c1 c2 c3
      set inside 0
      foreach shape $shapes {
        lassign $shape owner s0 s1 s2 s3
        if {$owner eq $pin && $c0 >= $s0 && $c1 >= $s1 && $c2 <= $s2 && $c3 <= $s3} {
          set inside 1
        }
      }
      if {!$inside} {
        return "$where loses its contact with the pin"
      }
    }
    lassign [pin_eco_clearance $shapes $pin $x0 $y0 $x1 $y1] gap whom
    if {$gap ne "" && $gap < $spacing && ($old eq "" || $gap < $old)} {
      return "$where comes within [format %.0f $gap] dbu of $whom"
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Room in the row
# ----------------------------------------------------------------------------

proc pin_eco_is_filler {inst} {
  if {![string match FILLER_* [$inst getName]]} {
    return 0
  }
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A cell whose nets carry a clock belongs to the tree
proc pin_eco_clocked {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && $pin ne "" && [llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

# What the cell's growth from old_width to width asks of its row:
# {fillers moves} with moves as {inst new_x}, or {error reason}
proc pin_eco_room {inst old_width width} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [$inst getBBox]
  set x     [$box xMin]
  set right [expr {$x + $old_width}]
  set end   [expr {$x + $width}]
  set reach [expr {$end + round($::pin_eco_reach * $dbu)}]
  set row   ""
  foreach candidate [$block getRows] {
    set rbox [$candidate getBBox]
    if {[$rbox yMin] == [$box yMin] && [$rbox xMin] <= $x && [$rbox xMax] > $x} {
      set row $rbox
    }
  }
  if {$row eq ""} {
    return [list error "no row under [$inst getName]"]
  }
  set line {}
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]
        && [$obox xMax] > [$box xMin] && [$obox xMin] < $reach} {
      if {[$obox xMin] < $right} {
        return [list error "[$other getName] overlaps the cell"]
      }
      lappend line [list [$obox xMin] $other]
    }
  }
  set fillers {}
  set moves   {}
  foreach entry [lsort -integer -index 0 $line] {
    lassign $entry left other
    if {$left >= $end} {
      break
    }
    if {[pin_eco_is_filler $other]} {
      lappend fillers $other
      continue
    }
    if {[$other getPlacementStatus] ne "PLACED" || [[$other getMaster] getType] ne "CORE"
        || [[$other getMaster] getHeight] != [[$inst getMaster] getHeight]} {
      return [list error "[$other getName] ([[$other getMaster] getName], [$other getPlacementStatus]) cannot move"]
    }
    if {[pin_eco_clocked $other]} {
      return [list error "[$other getName] belongs to the clock tree"]
    }
    lappend moves [list $other $end]
    set end [expr {$end + [[$other getMaster] getWidth]}]
  }
  if {$end > [$row xMax] || $end > $reach} {
    return [list error "no room within $::pin_eco_reach um of the row"]
  }
  return [list $fillers $moves]
}

# ----------------------------------------------------------------------------
# Choice of masters
# ----------------------------------------------------------------------------

# Masters of the same function and threshold with a larger drive, smallest
# drive first; an "f" twin counts half a step above its plain drive
proc pin_eco_larger {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} $name -> family drive fast flavour]} {
    return {}
  }
  set own [expr {$drive + ($fast ne "" ? 0.5 : 0)}]
  set larger {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${family}x(\\d+)(f?)_${flavour}\$" [$master getName] -> size f]} {
        set step [expr {$size + ($f ne "" ? 0.5 : 0)}]
        if {$step > $own} {
          lappend larger [list $step $master]
        }
      }
    }
  }
  return [lmap entry [lsort -real -index 0 $larger] {lindex $entry 1}]
}

# Worst transition at the loads of the cell's outputs (ps)
proc pin_eco_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        set value [get_property [sta::find_pin [$load getName]] slew_max]
        if {$value ne "" && $value > $worst} {
          set worst $value
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set value [get_property [sta::find_pin [$bterm getName]] slew_max]
      if {$value ne "" && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc pin_eco_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# The resize of one driver, if a master fits: returns {master fillers
# moves} or "" where none serves
proc pin_eco_choose {inst slew limit} {
  set old      [$inst getMaster]
  set landings [pin_eco_landings $inst]
  lassign [pin_eco_slacks] setup0 hold0
  set chosen ""
  if {[llength $landings] == 0} {
    pin_eco_line "  kept    [$inst getName]: its wire puts no M1 shape on its pins"
    return ""
  }
  foreach master [pin_eco_larger [$old getName]] {
    $inst swapMaster $master
    set why [pin_eco_fits $inst $landings]
    if {$why eq ""} {
      set room [pin_eco_room $inst [$old getWidth] [$master getWidth]]
      if {[lindex $room 0] eq "error"} {
        set why [lindex $room 1]
      }
    }
    if {$why ne ""} {
      pin_eco_line [format "  refused %-22s %s" [$master getName] $why]
      continue
    }
    set now [pin_eco_load_slew $inst]
    lassign [pin_eco_slacks] setup hold
    set ok [expr {$setup >= min($setup0, $::pin_eco_setup_min) && $hold >= min($hold0 - 0.1, $::pin_eco_hold_min)}]
    pin_eco_line [format "  fits    %-22s %5.1f ps at the loads, setup %6.1f ps, hold %5.1f ps%s" \
      [$master getName] $now $setup $hold [expr {$ok ? "" : ", refused for setup or hold"}]]
    if {$ok} {
      set chosen [list $master {*}$room]
      if {$now <= $limit} {
        break
      }
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster $old
    return ""
  }
  $inst swapMaster [lindex $chosen 0]
  return $chosen
}

# ----------------------------------------------------------------------------
# Routing of the moved cells' nets
# ----------------------------------------------------------------------------

proc pin_eco_gcell {iterm} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  lassign [$iterm getAvgXY] found x y
  set ix 0
  while {$ix + 1 < [llength $xs] && [lindex $xs [expr {$ix + 1}]] <= $x} { incr ix }
  set iy 0
  while {$iy + 1 < [llength $ys] && [lindex $ys [expr {$iy + 1}]] <= $y} { incr iy }
  return [list $ix $iy]
}

# The detailed route of the block with the named nets taken off: trials
# in child sessions until one routes, each pin of DRT-1231 adding the nets
# of its cell, then the same route in this session
proc pin_eco_route {names} {
  set block  [ord::get_db_block]
  set upper  [pcu_require_upper_wire "route_pin_eco: routing"]
  set odb    $::env(RESULTS_DIR)/5_4_eco_trial.odb
  set list   $::env(RESULTS_DIR)/5_4_eco_trial.nets
  set out    $::env(RESULTS_DIR)/5_4_eco_trial.tsv
  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set args   [list -output_drc $report -droute_end_iter $::pin_eco_iterations -verbose 1]
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  write_db $odb
  for {set trial 1} {1} {incr trial} {
    set handle [open $list w]
    puts $handle [join $names "\n"]
    close $handle
    file delete $out
    set log $::env(LOG_DIR)/5_4_eco_trial_$trial.log
    set ::env(TRIAL_ODB)  $odb
    set ::env(TRIAL_NETS) $list
    set ::env(TRIAL_OUT)  $out
    set ::env(TRIAL_ARGS) [lreplace $args 1 1 $::env(REPORTS_DIR)/5_4_eco_trial_drc.rpt]
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file join $::pin_eco_scripts size_eco_trial.tcl] >& $log
    set pins    {}
    set verdict ""
    if {[file exists $out]} {
      set handle [open $out]
      foreach line [split [string trim [read $handle]] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
          pin     { lappend pins [lindex $fields 1] }
          verdict { set verdict [lindex $fields 1] }
          default { utl::error FLW 984 "route_pin_eco: unread line from the routing trial: $line" }
        }
      }
      close $handle
    }
    if {$verdict eq "routed"} {
      pin_eco_line "routing: trial $trial routed, with [llength $names] nets taken off"
      break
    }
    if {$verdict ne "stopped" || [llength $pins] == 0} {
      utl::error FLW 985 "route_pin_eco: routing trial $trial gave no verdict or no pin ($log)"
    }
    if {$trial == $::pin_eco_trials} {
      utl::error FLW 986 "route_pin_eco: routing trial $trial stopped at [join $pins {, }]; no trial is left"
    }
    set added 0
    foreach pin [lsort -unique $pins] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 987 "route_pin_eco: no cell for pin $pin of DRT-1231"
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
    pin_eco_line "routing: trial $trial stopped with DRT-1231 at [join [lsort -unique $pins] {, }]; $added nets of those cells to be taken off"
    if {$added == 0} {
      utl::error FLW 988 "route_pin_eco: DRT-1231 at [join $pins {, }], whose nets are off already"
    }
  }
  file delete $odb

  set taken [pcu_take_off_wires $names]
  lassign [pcu_clear_access] highest pins ports
  pin_eco_line "routing: $taken nets taken off; pin-access catalog cleared"
  set aside [cr_set_aside [pcu_require_upper_wire "route_pin_eco: routing"]]
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    write_db $::env(RESULTS_DIR)/5_4_eco_stopped.odb
    utl::error FLW 989 "route_pin_eco: the detailed router stopped after a trial had routed ($message)"
  }
  cr_check_connected [cr_take_back $aside] "pin eco, upper clock nets"
  # The router's count after its last round
  set counts [regexp -all -inline {Number of violations = (\d+)} $output]
  if {[llength $counts] == 0} {
    utl::error FLW 992 "route_pin_eco: the detailed router reported no count of violations"
  }
  set markers [lindex $counts end]
  pin_eco_line "routing: $markers markers left after [expr {[llength $counts] / 2}] rounds"
  if {$markers > 0} {
    utl::error FLW 990 "route_pin_eco: $markers router markers left ($report)"
  }
  return $names
}

# ----------------------------------------------------------------------------
# The stage
# ----------------------------------------------------------------------------

if {[info exists ::env(PIN_ECO_PASS)] && $::env(PIN_ECO_PASS) eq "procs"} {
  return
}
source [file join $::env(SCRIPTS_DIR) util.tcl]
source [file join $::env(SCRIPTS_DIR) read_liberty.tcl]
read_db $::env(RESULTS_DIR)/5_route.odb
cr_init
pcu_unique_net_names
set ::pin_eco_report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

lassign [pin_eco_judge before] drivers summary spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set resized {}
set fillers {}
set moves   {}
dict for {name entry} $drivers {
  lassign $entry slew clocked
  set inst [$block findInst $name]
  pin_eco_line [format "driver  %-30s %-22s %5.1f ps%s" $name [[$inst getMaster] getName] $slew \
    [expr {$clocked ? ", clock net" : ""}]]
  set old [[$inst getMaster] getName]
  set choice [pin_eco_choose $inst $slew [expr {$clocked ? $::pin_eco_clock_limit : $::pin_eco_slew_limit}]]
  if {$choice eq ""} {
    pin_eco_line "  kept    no larger drive fits the wire and the row"
    continue
  }
  lassign $choice master cell_fillers cell_moves
  lappend resized [list $inst $old]
  lappend fillers {*}$cell_fillers
  lappend moves {*}$cell_moves
  pin_eco_line [format "  resized %s to %s, %d filler cells out, %d cells moved right" \
    $old [$master getName] [llength $cell_fillers] [llength $cell_moves]]
}

if {[llength $resized] == 0} {
  pin_eco_line "no driver resized; the block passes unchanged"
  close $::pin_eco_report
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# The filler cells go, the cells move, and their nets lose their wire
set removed 0
foreach name [lsort -unique [lmap filler $fillers {$filler getName}]] {
  odb::dbInst_destroy [$block findInst $name]
  incr removed
}
set names {}
foreach move $moves {
  lassign $move inst x
  set before [dict create]
  foreach iterm [$inst getITerms] {
    dict set before [$iterm getName] [pin_eco_gcell $iterm]
  }
  lassign [$inst getLocation] x0 y0
  $inst setLocation $x $y0
  pin_eco_line [format "  moved   %-30s %.3f um right" [$inst getName] [expr {($x - $x0) / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![pcu_wired_signal $net]} {
      continue
    }
    if {[lsearch -exact $names [$net getName]] < 0} {
      lappend names [$net getName]
    }
    if {[pin_eco_gcell $iterm] ne [dict get $before [$iterm getName]]} {
      set guides [pcu_box_guides $net]
      pin_eco_line "  guides  [$net getName]: [$iterm getName] left its routing cell; $guides box guides added"
    }
  }
}
pin_eco_line "placement: $removed filler cells removed, [llength $moves] cells moved, [llength $names] nets to route again"
check_placement

# The resized drivers' nets keep their wire: each must reach every pin
set kept {}
foreach entry $resized {
  lassign $entry inst old
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[pcu_wired_signal $net] && [lsearch -exact $names [$net getName]] < 0} {
      lappend kept $net
    }
  }
}
cr_check_connected $kept "pin eco, resized drivers' nets before routing"

set routed [pin_eco_route $names]
cr_check_connected [lmap name $routed {$block findNet $name}] "pin eco, nets routed again"
cr_check_connected $kept "pin eco, resized drivers' nets after routing"
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
  utl::error FLW 991 "route_pin_eco: nets left unrouted"
}

# Filler cells close the rows again
set count [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
pin_eco_line "placement: [expr {[llength [$block getInsts]] - $count}] filler cells placed"

lassign [pin_eco_judge after] drivers summary spef
close $::pin_eco_report
write_db $::env(RESULTS_DIR)/5_4_eco.odb
