# ============================================================================
# scan_stitch.tcl  Stitch scan chains by placement
# ============================================================================
# Scan flip-flops are ordered along a serpentine over the placed core, ring
# domain first, and cut into balanced chains. A lockup latch, clocked by the
# launching domain and open while that clock is low, goes where a chain passes
# from ring_clk to core_clk. SDFH has only QN, so each stage inverts the
# shifted data.

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 12
set band   [expr {[$block getDbUnitsPerMicron] * 5}]

# ----------------------------------------------------------------------------
# Clock domain of each scan flip-flop
# ----------------------------------------------------------------------------

# Walk from a clock pin's net back to a clock port, through clock gates and
# buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {core_clk ring_clk}} {
    error "scan_stitch: [$inst getName] has no clock from a clock port"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage samples a reset pin or a flip-flop of the other clock. It
# must not end a chain, because its output may be metastable.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {core_rst_n ring_rst_n}} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $inst]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set ring_flops {}
set core_flops {}
foreach inst $flops {
  if {[dict get $domain $inst] eq "ring_clk"} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set order [concat [serpentine $ring_flops $band] [serpentine $core_flops $band]]

# ----------------------------------------------------------------------------
# Balanced chains
# ----------------------------------------------------------------------------

set total [llength $order]
set base  [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # Keep a synchronizer first stage off the chain end
  set last [lindex $members end]
  if {[first_stage $last $domain]} {
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }

  set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $source_net
  }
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

  # Scan output port
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_term getNet]
  $out_term disconnect
  $out_term connect $source_net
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
  utl::report "scan_stitch: chain $chain has $length flip-flops, ends on [[lindex $members end] getName]"
}
utl::report "scan_stitch: $total flip-flops on $chains chains"
