# ============================================================================
# global_route_pre.tcl  Routing resources and clock layers for global route
# ============================================================================

# Resource reduction per layer
# The platform reserves 25% of every layer, which left M6 and M7 at less
# than half their use while M2 to M5 overflowed (run r03). With 15% on M2
# to M5 and 10% on M6 and M7 the same database fell from 21,353 to 1,463
# overflow (run r04). The placer keeps the platform's figures, which are set
# with the floorplan, so that its congestion estimate stays cautious.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10

# The router keeps every clock net that reaches no register clock pin on
# these layers. Leaf nets, into flip-flops, latches and memories, take the
# signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# Repair margins
# The repair after global routing sees the router's estimate, and the
# extracted wires of run r05 gave 1,432 pins over the 80 ps transition limit
# at SS where that repair had left none. The repair aims 20% under the
# limits instead.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN)  20

# High fan-out nets
# Most misses left by that margin in run r06 were loads of placement
# buffers driving 31 to 59 pins. Their extracted wire capacitance was
# close to the estimate (place22947 in vt7: 7.8 fF against 4.9 fF, 27.4 fF
# in all against 24.4 fF), but the resistance of the many pin branches
# doubled the slew at the far loads (82 ps against 43 ps), and no estimate
# of the repair sees it. A fan-out limit of 20 for that repair (run r07)
# made it worse: the repair split those nets with BUFx2 buffers of 20 loads
# each, which the estimate passed and the extraction read at over 80 ps
# (5,429 pins at SS and FF before the threshold swap, runs/r07_release.rst).
# Each net of more than FANOUT_SPLIT_LOADS loads is therefore split here
# by location into groups of at most FANOUT_SPLIT_GROUP loads, each behind
# a BUFx4f at its centre, before routing and before the repair.
proc fanout_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [fanout_groups [lrange $sorted $half end] $size]]
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set split   0
set inserted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  set driver ""
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {[$iterm isClocked] || [[[$iterm getInst] getMaster] isBlock]} {
      set clocked 1
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
  }
  if {$driver eq "" || $clocked || [llength $loads] <= $::env(FANOUT_SPLIT_LOADS)} {
    continue
  }
  foreach group [fanout_groups $loads $::env(FANOUT_SPLIT_GROUP)] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell $::env(FANOUT_SPLIT_BUFFER) -net [get_nets [$net getName]] \
      -load_pins [lmap load $group {get_pins [lindex $load 0]}] -location [list $x $y] \
      -buffer_name fanout_split -net_name fanout_split
    incr inserted
  }
  incr split
}
utl::report "global_route_pre: $split nets of more than $::env(FANOUT_SPLIT_LOADS) loads split by $inserted buffers"
detailed_placement
check_placement -verbose

# Hold repair
# The stage repairs setup and hold in one call, with the slow corner's
# derates that the constraints load, and in run r06 it added 1,795 hold
# buffers after the tree stage had repaired hold at the fast derates. The
# flow's helper is wrapped so that the call without arguments repairs setup
# first and then hold as the tree stage does (hold_repair.tcl).
source [file join [file dirname [info script]] hold_repair.tcl]
set ::pcu_slow_derates [pcu_sdc_late_derates $::env(RESULTS_DIR)/4_cts.sdc]
if {[info procs ::pcu_flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::pcu_flow_repair_timing_helper
}
proc ::repair_timing_helper {args} {
  if {[llength $args] > 0} {
    return [pcu_flow_repair_timing_helper {*}$args]
  }
  pcu_flow_repair_timing_helper -setup
  pcu_repair_hold {*}$::pcu_slow_derates
}
