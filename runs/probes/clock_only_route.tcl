# ============================================================================
# clock_only_route.tcl  Detailed routing of the upper clock nets alone
# ============================================================================
# A probe for the clock layer class (runs/r13_clock_layers.rst), not a flow
# step or a check. It reads a global-routed block, takes the routing guides
# off every net but the clock nets above the leaves, routes those nets
# again globally and in detail, and writes the result. With no signal net
# in the block, any wire of those nets off M6 and M7 is the detailed
# router's own choice, not a detour round other nets.
#
# Environment: PROBE_ODB (a 5_1_grt.odb), PROBE_OUT (the database to write),
# PROBE_THREADS, and PROBE_DRT_LAYERS (optional: a layer range such as
# M6-M7 for set_routing_layers before the detailed router).

foreach name {PROBE_ODB PROBE_OUT PROBE_THREADS} {
  if {![info exists ::env($name)]} {
    puts "FAIL probe: $name is not set"
    exit 1
  }
}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. flow checks clock_tree.tcl]
set_thread_count $::env(PROBE_THREADS)

# The flow's global routing settings (flow/scripts/global_route_pre.tcl)
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -signal M2-M7 -clock M6-M7

set upper {}
foreach entry [clock_tree_nets $block] {
  lassign $entry port net drives_tree
  if {$drives_tree} {
    grt::add_net_to_route $net
    lappend upper [$net getName]
  }
}
set cleared 0
foreach net [$block getNets] {
  if {[lsearch -exact $upper [$net getName]] < 0} {
    $net clearGuides
    incr cleared
  }
}
puts "probe: [llength $upper] upper clock nets routed, guides taken off $cleared other nets"
global_route -verbose
if {[info exists ::env(PROBE_DRT_LAYERS)]} {
  set_routing_layers -signal $::env(PROBE_DRT_LAYERS) -clock $::env(PROBE_DRT_LAYERS)
}
detailed_route -output_drc $::env(PROBE_OUT).drc.rpt -droute_end_iter 20 -verbose 1
write_db $::env(PROBE_OUT)
