# ============================================================================
# route_slew_eco.tcl  Driver upsizing on the routed block
# ============================================================================
# Trial stage, not in the Makefile's flow (runs/r09_transition.rst). Run
# with ORFS 'run' on a variant holding 6_final.odb, ECO_SPEF naming the
# parasitics to judge by and ECO_LIMIT the slew in ps; it writes 6_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach c $::env(CORNERS) { read_spef -corner $c $::env(ECO_SPEF) }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set limit $::env(ECO_LIMIT)

# Drivers of pins over the limit
set drivers [dict create]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} continue
  if {[llength [get_property $pin clocks]] > 0} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set dbnet [$block findNet [get_full_name $net]]
  set out [$dbnet getFirstOutput]
  if {$out eq "NULL"} continue
  dict set drivers [[$out getInst] getName] [format %.1f $slew]
}
puts "ECO [dict size $drivers] drivers of pins over $limit ps"

# Next drive of the same function and threshold
proc next_master {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_(ASAP7_75t_\w+)$} $name -> family drive fast flavour]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp "^${family}x(\\d+)f?_${flavour}\$" [$master getName] -> size] && $size > $drive} {
        if {$best eq "" || $size < [lindex $best 0]} {
          set best [list $size $master]
        }
      }
    }
  }
  return [lindex $best 1]
}

remove_fillers
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
global_route -start_incremental
set resized {}
dict for {name slew} $drivers {
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  set new [next_master $old]
  if {$new eq ""} { puts "ECO keep $name $old ($slew ps), no larger drive"; continue }
  $inst swapMaster $new
  lappend resized $inst
  puts "ECO $name $old -> [$new getName] ($slew ps)"
}

# Only resized cells and what they push may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set nets {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} { lappend nets $net }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO [llength $resized] resized, [llength $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 10 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_eco.odb
