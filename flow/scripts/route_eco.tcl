# ============================================================================
# route_eco.tcl  Transition repair on the detailed-routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set ::route_eco_script [file normalize [info script]]

# Unique net names (net_names.tcl)
source [file join [file dirname $::route_eco_script] net_names.tcl]

# ----------------------------------------------------------------------------
# Extraction session
# ----------------------------------------------------------------------------

# Extraction orders the wires of every net in the database, and the
# detailed router reads ordered wires as new work (1.2 million markers at
# 30% of its first round). The script therefore extracts in a session of
# its own, on a written database, when ROUTE_ECO_EXTRACT names the
# database and the SPEF file.
if {[info exists ::env(ROUTE_ECO_EXTRACT)]} {
  lassign $::env(ROUTE_ECO_EXTRACT) odb spef
  read_db $odb
  pcu_unique_net_names
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# Transition, capacitance and slack of a written database, extracted
proc eco_report {stage odb} {
  set spef $::env(RESULTS_DIR)/5_2_route_eco_$stage.spef
  set ::env(ROUTE_ECO_EXTRACT) [list $odb $spef]
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $::route_eco_script \
    >& $::env(LOG_DIR)/5_2_route_eco_extract_$stage.log
  unset ::env(ROUTE_ECO_EXTRACT)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_check_types -max_slew -max_capacitance -violators \
    > $::env(REPORTS_DIR)/5_2_route_eco_$stage.rpt
  utl::report [format "route_eco: %-6s %4d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps" \
    $stage [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Pins, masters and places at every net
proc net_terms {} {
  set terms [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set terms [$net getName] [lsort $pins]
  }
  return $terms
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# As a stage of its own (RUN_SCRIPT) the script loads the routed database.
# As PRE_FILLCELL_TCL it finds the same database loaded.
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
pcu_unique_net_names

# Parasitics
# Nets keep their extracted parasitics, and the resizer estimates those
# that it changes from placement. Estimates from the global routes stopped
# the repair on run r06a with RSZ-0074, a net whose global route reached 2
# of its 3 pins.
source [file join [file dirname $::route_eco_script] global_route_pre.tcl]

estimate_parasitics -placement
eco_report before $::env(RESULTS_DIR)/5_2_route.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set terms_before [net_terms]

# Hold buffers and delay cells
# The resizer swaps slow HB4xp67 delay cells for BUFx2 to mend their output
# transition, which left scan paths at -10.9 ps of hold at FF. Such cells
# get their masters back after each pass, and their nets keep the miss.
# Marked dont_touch instead, they stop the resizer (RSZ-3006).
set held [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
    dict set held [$inst getName] [$inst getMaster]
  }
}

# Two passes
# Legalization moves some new buffers by up to 32 um where the rows are
# full, and their nets then miss again. The second pass repairs them from
# estimates at the legal places.
foreach pass {1 2} {
  # The global router follows every change from here to legalization. The
  # resizer alone routes no new net, so a new buffer that the legalizer
  # left in place kept a net without guides, which the detailed router
  # then left open (548 nets).
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 15 -verbose
  set restored 0
  dict for {name master} $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  utl::report "route_eco: pass $pass, $restored hold cells given their masters back"

  # New and resized cells
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }

  # New cells inside a memory channel join its group, or the legalizer
  # would push them out of the exclusive region and away from their loads.
  dict for {name inst} $changed {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} {
        continue
      }
      set box [lindex [$region getBoundaries] 0]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        break
      }
    }
  }

  # Legalization
  # Every other cell is locked meanwhile, so only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # Estimates at the legal places
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
    }
  }
}
check_placement -verbose
global_connect

# Wires of touched nets
# A net whose pins, masters or places changed loses its wires and is
# routed again from its guide. Every other net keeps its wires, which the
# router leaves in place.
set touched 0
dict for {name pins} [net_terms] {
  if {[dict exists $terms_before $name] && [dict get $terms_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::report "route_eco: [dict size $changed] cells new or resized, $touched nets to route"

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The first three rounds route the nets without wires, then the router
# repairs markers.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd detailed_route {*}$route_args

write_db $::env(RESULTS_DIR)/5_2_route_eco.odb

set markers [[$block findMarkerCategory DRC] getMarkerCount]
utl::report "route_eco: $markers router markers left"
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 951 "route_eco: the design has unrouted nets"
}

eco_report after $::env(RESULTS_DIR)/5_2_route_eco.odb
