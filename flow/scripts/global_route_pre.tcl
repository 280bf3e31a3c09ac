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

# No fan-out limit
# Most misses left by that margin in run r06 were loads of placement
# buffers driving 31 to 59 pins, whose branches inside a routing cell the
# router's estimate does not count. A fan-out limit of 20 here (run r07)
# made it worse: the repair split those nets with BUFx2 buffers of 20 loads
# each, which the estimate passed and the extraction read at over 80 ps
# (5,429 pins at SS and FF before the threshold swap, runs/r07_release.rst).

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
