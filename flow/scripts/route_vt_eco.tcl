# ============================================================================
# route_vt_eco.tcl  Transition repair on the routed block by threshold swap
# ============================================================================
# Sourced by fill_pre.tcl, with the detailed router's database loaded.
#
# The repair at global routing works from the router's estimate, and the
# extracted wires of the routed block still leave some pins over the 80 ps
# transition limit (146 at SS in run r06, most on nets of 18 to 59 loads).
# A repair that adds buffers on the routed block touched over 1,100 nets
# and left router markers (runs/r06_transition.rst). This stage changes no
# wire: the driver of each pin that the extracted block reads over the
# limit less a margin, at the slow or the fast corner, takes the SLVT twin
# of its LVT cell, which has the same footprint and pins and a stronger
# output. A swap that brings hold under its margin is undone. The figures
# before and after go to reports/5_3_vt_eco.rpt.

source [file join [file dirname [info script]] net_names.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# Transition read against 80 ps less this margin, since the sign-off
# extraction reads up to 3 ps more than the flow's (run r06, 94.0 against
# 96.5 ps at the worst pin).
set vt_eco_limit    [expr {80.0 * 0.92}]
set vt_eco_hold_min 5.0

# ----------------------------------------------------------------------------
# Extraction of the routed database, in a session of its own
# ----------------------------------------------------------------------------

# Extraction orders the wires of every net it reads, so it runs on a
# written database, in a child session, with the same net names as this
# one. route_size_eco.tcl calls it too.
set ::pcu_eco_scripts [file dirname [file normalize [info script]]]
proc pcu_extract_routed {odb spef log} {
  set tcl [file rootname $spef]_extract.tcl
  set handle [open $tcl w]
  puts $handle "read_db $odb"
  puts $handle "source [file join $::pcu_eco_scripts net_names.tcl]"
  puts $handle "pcu_unique_net_names"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $spef"
  close $handle
  file delete $spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $tcl >& $log
  if {![file exists $spef]} {
    utl::error FLW 960 "route eco: extraction wrote no $spef"
  }
}

pcu_unique_net_names
set vt_eco_spef $::env(RESULTS_DIR)/5_3_vt_eco.spef
pcu_extract_routed $::env(RESULTS_DIR)/5_2_route.odb $vt_eco_spef $::env(LOG_DIR)/5_3_vt_eco_extract.log
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $vt_eco_spef
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Pins over the limit
# ----------------------------------------------------------------------------

# Worst transition at any corner of the session at each signal input pin
proc vt_eco_misses {limit} {
  set misses {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]] > 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend misses [list $pin $slew]
    }
  }
  return $misses
}

proc vt_eco_summary {label} {
  upvar 1 vt_eco_report report vt_eco_limit limit
  set over80   [llength [vt_eco_misses 80.0]]
  set overmarg [llength [vt_eco_misses $limit]]
  set setup    [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold     [expr {[sta::worst_slack_cmd min] * 1e12}]
  set line [format "route_vt_eco: %-6s %4d pins over 80 ps, %4d over %.1f ps, setup %.1f ps, hold %.1f ps" \
    $label $over80 $overmarg $limit $setup $hold]
  utl::report $line
  puts $report $line
}

set vt_eco_report [open $::env(REPORTS_DIR)/5_3_vt_eco.rpt w]
vt_eco_summary before

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set swapped  {}
set no_twin  {}
foreach entry [vt_eco_misses $vt_eco_limit] {
  set output [get_pins -quiet -of_objects [get_nets -of_objects [lindex $entry 0]] -filter "direction == output"]
  if {[llength $output] != 1} {
    continue
  }
  set driver [sta::sta_to_db_pin $output]
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin_name]} {
    if {![string match *_ASAP7_75t_SL $master]} {
      dict set no_twin [$inst getName] $master
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    dict set no_twin [$inst getName] $master
    continue
  }
  $inst swapMaster $twin
  dict set swapped [$inst getName] [list $master $output]
}

# A swap that leaves hold at the driver's output under the margin is
# undone.
set undone 0
foreach name [dict keys $swapped] {
  lassign [dict get $swapped $name] master output
  set slack [get_property $output slack_min]
  if {$slack ne "" && $slack < $vt_eco_hold_min} {
    [$block findInst $name] swapMaster [$db findMaster $master]
    dict unset swapped $name
    incr undone
  }
}

puts $vt_eco_report "route_vt_eco: [dict size $swapped] drivers swapped to SLVT, $undone undone for hold,\
  [dict size $no_twin] without an SLVT twin"
dict for {name entry} $swapped {
  puts $vt_eco_report "  swapped $name [lindex $entry 0]"
}
dict for {name master} $no_twin {
  puts $vt_eco_report "  no twin $name $master"
}
# The timer's figures after swapMaster were unsound in this session (a
# setup slack of -2.8 ns that a new session on the same database and
# parasitics did not show), so the parasitics are read again first.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $vt_eco_spef
}
vt_eco_summary after
close $vt_eco_report

# The session goes on to the filler cells with the swapped masters.
# Sign-off extracts the block again.
