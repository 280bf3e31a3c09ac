# ============================================================================
# scan_stitch.tcl  Stitch scan chains by placement
# ============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set chains 12

# ----------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ----------------------------------------------------------------------------

# Clock port of each flip-flop's clock net (scan_trace.tcl)
source [file join [file dirname [info script]] scan_trace.tcl]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_trace_clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk ring_clk}} {
    error "scan_stitch: [$inst getName] has no clock from a clock port"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain takes a strip of the core, south to north, so that it starts
# and ends under the north edge, where the scan ports are. It runs south
# along the west half of its strip and back north along the east half.
proc loop_order {insts} {
  set keyed [lsort -integer -index 1 [lmap inst $insts {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }]]
  set half [expr {[llength $keyed] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $keyed 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $keyed $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

set by_x  [lmap entry [lsort -integer -index 1 [lmap inst $flops {
  list $inst [lindex [$inst getLocation] 0]
}]] {lindex $entry 0}]
set total [llength $by_x]
set base  [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0

# The ring flip-flops of a strip come first, so that a chain changes clock
# at most once.
set chain_members {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set strip  [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length

  set ring_part {}
  set core_part {}
  foreach inst $strip {
    if {[dict get $domain $inst] eq "ring_clk"} {
      lappend ring_part $inst
    } else {
      lappend core_part $inst
    }
  }
  set members [concat [loop_order $ring_part] [loop_order $core_part]]

  # The nearest flip-flop that is no first stage moves to the chain end
  for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
    if {![scan_trace_first_stage [lindex $members $i]]} {
      break
    }
  }
  if {$i < 0} {
    error "scan_stitch: chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
  lappend chain_members $members
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set latch_master  [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# A port buffer stands one row inside the core, under its pin
proc place_at_port {inst bterm core} {
  set box [$bterm getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_members $chain]

  # Scan input and its port buffer
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set source_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $source_net
  place_at_port $buffer $in_term $core

  # Flip-flops, with a lockup latch where the clock changes
  # The latch is clocked by the launching domain and open while that clock
  # is low. SDFH has only QN, so each stage inverts the shifted data.
  set previous_domain ""
  set previous ""
  foreach inst $members {
    set this_domain [dict get $domain $inst]
    if {$previous ne "" && $this_domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $source_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set source_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $source_net
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
    }
    [$inst findITerm SI] connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_chain_[$inst getId]_qn"]
      [$inst findITerm QN] connect $source_net
    }
    set previous $inst
    set previous_domain $this_domain
  }

  # Scan output and its port buffer
  # Synthesis ties the unstitched output low, and the tie cell goes.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_term getNet]
  $out_term disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source_net
  set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $out_net
  $out_term connect $out_net
  place_at_port $buffer $out_term $core

  set first [lindex $members 0]
  set last  [lindex $members end]
  utl::report [format "scan_stitch: chain %d has %d flip-flops, %s to %s, ends on %s" \
    $chain [llength $members] [dict get $domain $first] [dict get $domain $last] [$last getName]]
}
utl::report "scan_stitch: $total flip-flops on $chains chains"
