# ============================================================================
# upper_wire_loss.tcl  Does the filler stage's global route take upper clock wire off?
# ============================================================================
# Not a flow step. In run r23 (2fb89a4) six upper clock nets had lost their
# wire by the filler stage's third pass (runs/r23_release.rst). This probe
# reads PROBE_ODB (a routed block) with the upper-net list of PROBE_RESULTS
# (a results folder with clock_route/upper.txt) and repeats, on cells of
# PROBE_CELLS ({cell master} pairs), the steps of one pass of the repair's
# routing up to its incremental global route (size_eco_route in
# flow/scripts/route_size_eco.tcl): the resize, global_route
# -start_incremental, legalization with every other cell locked, the
# resized cells' nets taken off and touched, global_route -end_incremental.
# After each round it names the upper nets that had wire before and have
# none after. With PROBE_ROUTE=1 a detailed route with the upper nets set
# aside, as in the repair, runs between the first and the second round. A
# last round takes the wire off one upper net on purpose and prints FAIL
# unless the probe names it. With PROBE_HOLD=1 the round holds the upper
# wire aside around the global route with the stage's own procedures
# (size_eco_hold_upper and size_eco_release_upper, read from
# route_size_eco.tcl) and checks the upper nets' connectivity after each
# round. On r23's detailed route (5_2_route.odb), with
# place21454 to BUFx10 and _57045_ to INVx5 (SLVT), no round lost an upper
# net and the bad input was named (without PROBE_ROUTE). An earlier form of
# the probe, with the detailed route between the rounds and place28505 to
# BUFx5 as a third round, lost none either.
# The loss comes from the detailed router's update of pin access as the
# incremental global route ends, which acts only after a detailed route in
# the same session (runs/probes/pin_access_wire_loss.tcl,
# runs/r23_release.rst); in those runs the resize of place21454 came
# before any detailed route. On run r25's detailed route (equal to r23's),
# with PROBE_ROUTE=1 and PROBE_CELLS "load_slew31079 BUFx10_ASAP7_75t_L
# load_slew31079 BUFx10_ASAP7_75t_SL", the second round lost exactly
# r23's six upper nets; with PROBE_HOLD=1 as well it lost none, and the
# bad-input round stopped at the stage's own check (FLW-0948, naming the
# net whose wire it took off) before the probe could name it.

source [file join [file dirname [info script]] common.tcl]
probe_require {PROBE_ODB PROBE_RESULTS PROBE_CELLS}
set ::env(RESULTS_DIR) $::env(PROBE_RESULTS)
set ::env(CLOCK_ROUTE_PASS) procs
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 4
}
set scripts [file join [file dirname [info script]] .. .. flow scripts]
source [file join $scripts access_catalog.tcl]
source [file join $scripts clock_route.tcl]
read_db $::env(PROBE_ODB)
cr_init

# The stage's procedures that hold the upper wire aside, read from its
# script, which cannot be sourced alone
set ::probe_hold [expr {[info exists ::env(PROBE_HOLD)] && $::env(PROBE_HOLD) eq "1"}]
if {$::probe_hold} {
  proc size_eco_line {line} {
    puts "probe: $line"
  }
  set handle [open [file join $scripts route_size_eco.tcl]]
  set text [read $handle]
  close $handle
  foreach name {size_eco_hold_upper size_eco_release_upper} {
    set start [string first "proc $name " $text]
    if {$start < 0} {
      puts "FAIL probe: no $name in route_size_eco.tcl"
      exit 1
    }
    set end [string first "\n\}\n" $text $start]
    eval [string range $text $start [expr {$end + 2}]]
  }
}

proc probe_wired_upper {} {
  return [lmap net [lindex [pcu_upper_nets_by_wire] 0] {$net getName}]
}

# One pass of the repair's routing up to the global route; victim, if set,
# is an upper net whose wire goes while the global route is open
proc probe_round {label cell master {victim ""}} {
  set block [ord::get_db_block]
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [[ord::get_db] findMaster $master] eq "NULL"} {
    puts "FAIL probe: no cell $cell or master $master"
    exit 1
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  set before [probe_wired_upper]
  if {$victim ne ""} {
    odb::dbWire_destroy [[$block findNet $victim] getWire]
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
  set_global_routing_layer_adjustment M2-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.10
  if {$::probe_hold} {
    set held [size_eco_hold_upper "probe $label"]
  }
  global_route -start_incremental
  set locked {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "PLACED" && $other ne $inst} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  if {$::probe_hold} {
    size_eco_release_upper $held
    cr_check_connected [lindex [pcu_upper_nets_by_wire] 0] "probe $label"
  }
  set after [probe_wired_upper]
  set lost [lmap name $before {expr {[lsearch -exact $after $name] < 0 ? $name : [continue]}}]
  puts "probe $label: $cell to $master; [llength $before] upper nets with wire before, [llength $after] after; lost: [expr {[llength $lost] ? $lost : {none}}]"
  return $lost
}

puts "probe: [llength [probe_wired_upper]] upper nets with wire"
set round 0
foreach {cell master} $::env(PROBE_CELLS) {
  incr round
  probe_round $round $cell $master
  if {$round == 1 && [info exists ::env(PROBE_ROUTE)] && $::env(PROBE_ROUTE) eq "1"} {
    lassign [pcu_clear_access] highest pins ports
    set aside [cr_set_aside [lindex [pcu_upper_nets_by_wire] 0]]
    detailed_route -output_drc [file join $::env(PROBE_RESULTS) upper_wire_loss.drc.rpt] \
      -droute_end_iter 20 -verbose 1
    cr_check_connected [cr_take_back $aside] "probe"
    puts "probe: detailed route; [llength [probe_wired_upper]] upper nets with wire after it"
  }
}

# Bad input: one upper net loses its wire on purpose
set victim [lindex [probe_wired_upper] 0]
lassign [lrange $::env(PROBE_CELLS) 0 1] cell master
set lost [probe_round "bad input" $cell $master $victim]
if {[lsearch -exact $lost $victim] < 0} {
  puts "FAIL probe: the wire taken off $victim was not named"
  exit 1
}
puts "probe: the bad input was named ($victim)"
