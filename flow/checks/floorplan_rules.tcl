# ============================================================================
# floorplan_rules.tcl  Floorplan, pin and scan rules of the placed block
# ============================================================================
# Run as: openroad -exit -no_splash floorplan_rules.tcl, with SYNTH_ODB and
# FLOORPLAN_ODB (for the starting utilization), PLACED_ODB,
# FLOW_CONFIG and SCAN_CHAINS (0 while the chains are not stitched) in the
# environment. A failing item listed in signoff/pending as floorplan/ITEM
# is reported as open and does not fail the run.

set checks_dir [file dirname [file normalize [info script]]]

foreach name {SYNTH_ODB FLOORPLAN_ODB PLACED_ODB FLOW_CONFIG SCAN_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan/(\S+)\s} $line -> item]} {
      lappend pending $item
    }
  }
  close $handle
}

set passed 0
set failed 0
set open_items 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
    incr ::passed
  } elseif {$name in $::pending} {
    puts "OPEN $name: $detail (listed in signoff/pending)"
    incr ::open_items
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set handle [open $::env(FLOW_CONFIG)]
set config [read $handle]
close $handle
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  set value ""
  regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $config -> value
  verdict settings/[string tolower $name] [expr {$value eq $wanted}] "$name is '$value'"
}
set ::env(MAX_ROUTING_LAYER) M7

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# Cells and macros of the synthesized netlist over the floorplan's core,
# before scan, taps and repair add area.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set core [[[$floorplan_db getChip] getBlock] getCoreArea]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set block [[$synth_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - 48.0) <= 0.5}] [format "%.2f%% of the core by LEF footprint" $utilization]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict outline/core_ratio [expr {abs($ratio - 2.0) <= 0.02}] [format "core %.3f x %.3f um, ratio %.3f" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $ratio]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline/die_ratio [expr {abs($ratio - 2.0) <= 0.02}] [format "die %.3f x %.3f um, ratio %.3f" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

set roles {key_a_layout0 key_a_layout1 key_b_layout0 key_b_layout1 table_a table_b microcode0 microcode1}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macros/count [expr {[llength $macros] == 8}] "[llength $macros] macros"

set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $macros]
set names [lmap inst $by_x {$inst getName}]
set order_ok [expr {[llength $names] == 8}]
foreach name $names role $roles {
  if {![string match "*${role}.*" $name]} {
    set order_ok 0
  }
}
verdict macros/order $order_ok "west to east: $names"

set north_ok 1
set orient_ok 1
set channel_ok 1
set fixed_ok 1
set detail {}
foreach inst $by_x index {0 1 2 3 4 5 6 7} {
  if {$inst eq ""} {
    continue
  }
  set box [$inst getBBox]
  if {[$core yMax] - [$box yMax] > 1 * $dbu} {
    set north_ok 0
  }
  set wanted [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $wanted} {
    set orient_ok 0
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set fixed_ok 0
  }
  if {$index % 2} {
    set west_box [[lindex $by_x [expr {$index - 1}]] getBBox]
    set channel [expr {double([$box xMin] - [$west_box xMax]) / $dbu}]
    lappend detail [format "%.2f" $channel]
    if {abs($channel - 12.0) > 0.5} {
      set channel_ok 0
    }
  }
}
verdict macros/north_edge $north_ok "every macro within 1 um of the core's north edge"
verdict macros/orientation $orient_ok "west macro of each pair MY, east macro R0"
verdict macros/channels $channel_ok "pair channels $detail um"
verdict macros/fixed $fixed_ok "macro placement status fixed"

# Keep-outs
set regions [lmap region [$block getRegions] {$region getName}]
set channel_regions [lsearch -all -inline -glob $regions channel_*]
verdict keepouts/channels [expr {[llength $channel_regions] == 4}] "exclusive channel regions: $channel_regions"
set halo_ok 1
foreach inst $macros {
  if {[$inst getHalo] eq "NULL"} {
    set halo_ok 0
  }
}
verdict keepouts/halos $halo_ok "every macro has a placement halo"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bus_bits {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set south {}
foreach {name width} {phv_data 768 phv_valid 1 phv_ready 1 phv_program 6 out_key_a 128 out_key_b 128
                      out_addr_a 20 out_addr_b 20 out_microcode 114 out_valid 1 out_ecc_error 1} {
  lappend south {*}[bus_bits $name $width]
}

set placed_south {}
set placed_north {}
set other {}
set layer_ok 1
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        set layer_ok 0
      }
    }
  }
  if {[$box yMin] <= [$die yMin]} {
    lappend placed_south [list [$box xMin] [$bterm getName]]
  } elseif {[$box yMax] >= [$die yMax]} {
    lappend placed_north [list [$box xMin] [$bterm getName] [$box xMax]]
  } else {
    lappend other [$bterm getName]
  }
}
set south_order [lmap entry [lsort -integer -index 0 $placed_south] {lindex $entry 1}]
set first_wrong ""
foreach want $south have $south_order {
  if {$want ne $have} {
    set first_wrong "expected $want, found $have"
    break
  }
}
verdict pins/south_order [expr {$first_wrong eq ""}] \
  [expr {$first_wrong eq "" ? "[llength $south_order] pins in match-engine order" : $first_wrong}]
verdict pins/sides [expr {[llength $other] == 0}] "pins on east or west edges: [llength $other]"
verdict pins/layers $layer_ok "pin shapes on $::env(MAX_ROUTING_LAYER) or below"

set centre_ok 1
set third [expr {[$die dx] / 3}]
foreach entry $placed_north {
  lassign $entry xmin name xmax
  if {[string match ring_* $name] && ($xmin < [$die xMin] + $third || $xmax > [$die xMax] - $third)} {
    set centre_ok 0
  }
}
verdict pins/ring_centre $centre_ok "ring ports in the middle third of the north edge"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

if {$::env(SCAN_CHAINS) == 0} {
  puts "NOT CHECKED chains: the flow does not stitch scan chains yet (SCAN_CHAINS=0)"
} else {
  # Chain elements behind a net (scan_trace_next)
  source [file join $checks_dir .. scripts scan_trace.tcl]

  # Net that drives a scan output port through buffers. Release run r13
  # had 17 buffers between chain 2's last flip-flop and its port, past an
  # earlier bound of 16, so only a net seen twice ends the walk.
  proc port_driver_net {bterm} {
    set net  [$bterm getNet]
    set seen {}
    while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
      lappend seen $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
  }

  set lengths {}
  set visited {}
  set chain_ok 1
  set lockups 0
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domain ""
    for {set step 0} {$step < 100000} {incr step} {
      # Next chain element: a scan input or a lockup latch, behind any
      # buffers that placement, hold repair and the scan ports added
      set next [scan_trace_next $net]
      if {$next eq ""} {
        break
      }
      lassign $next iterm net
      set inst [$iterm getInst]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        incr lockups
        set net [[$inst findITerm Q] getNet]
        continue
      }
      dict set visited $inst 1
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {[port_driver_net $out] ne $net} {
      set chain_ok 0
    }
    lappend lengths $length
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict chains/ends $chain_ok "every chain runs from scan_in to scan_out"
  verdict chains/all_flops [expr {[dict size $visited] == $flops}] "[dict size $visited] of $flops scan flip-flops on chains"
  verdict chains/balance [expr {$spread <= 1}] "chain lengths $lengths"
  verdict chains/lockups [expr {$lockups >= 1}] "$lockups lockup latches"
}

puts "$open_items open"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
