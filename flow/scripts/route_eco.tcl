# ============================================================================
# route_eco.tcl  Timing repair on the routed block
# ============================================================================

# Sourced before the filler cells, on the detailed-routed database. The
# resizer works from the extracted wires. New and resized cells are
# legalized around the locked rest, and only the nets that they touch are
# routed again.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}

proc eco_summary {label} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  utl::report [format "route_eco: %s setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_summary "before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cell and pin state before the repair, to find what it touched
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source [file join [file dirname [info script]] global_route_pre.tcl]
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 10 -allow_setup_violations

# New and resized cells are legalized around the others, which are locked
# meanwhile
set changed 0
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::report "route_eco: $changed cells new or resized"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net at a new, resized or moved cell are taken up
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $before $name] || [dict get $before $name] ne
    [list [[$inst getMaster] getName] [$inst getLocation]]}]
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "route_eco: [dict size $touched] nets to route again"

global_route -end_incremental
global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The late search-and-repair rounds of the first route took about ten
# minutes each on the last few hundred markers, so the rounds are bounded
# here.
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -droute_end_iter 3 -verbose 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
eco_summary "after repair"
