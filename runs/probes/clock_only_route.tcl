# ============================================================================
# clock_only_route.tcl  Detailed routing of the upper clock nets alone
# ============================================================================
# Not a flow step or a check. With the guides of every other net taken
# off, any wire of these nets below M6 is the detailed router's own choice.
# Inputs: PROBE_ODB (a 5_1_grt.odb), PROBE_OUT, PROBE_THREADS and, as
# options, PROBE_DRT_LAYERS (the router's layer range, such as M6-M7) and
# PROBE_SKIP_NETS (a file of net names, one a line, left out of the set).
# A router error (DRT-0255 on a net it cannot reach within the layer range)
# is printed as FAIL and the database is not written.

source [file join [file dirname [info script]] common.tcl]
probe_require {PROBE_ODB PROBE_OUT PROBE_THREADS}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. .. flow checks clock_tree.tcl]
set_thread_count $::env(PROBE_THREADS)

# Global routing as in flow/scripts/global_route_pre.tcl
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -signal M2-M7 -clock M6-M7

set skip {}
if {[info exists ::env(PROBE_SKIP_NETS)]} {
  set handle [open $::env(PROBE_SKIP_NETS)]
  set skip [split [string trim [read $handle]] "\n"]
  close $handle
}
set upper {}
set skipped 0
foreach entry [clock_tree_nets $block] {
  lassign $entry port net drives_tree
  if {$drives_tree && [$net getName] in $skip} {
    incr skipped
  } elseif {$drives_tree} {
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
puts "probe: [llength $upper] upper clock nets routed, $skipped left out, guides taken off $cleared other nets"
global_route -verbose
if {[info exists ::env(PROBE_DRT_LAYERS)]} {
  set_routing_layers -signal $::env(PROBE_DRT_LAYERS) -clock $::env(PROBE_DRT_LAYERS)
}
if {[catch {detailed_route -output_drc $::env(PROBE_OUT).drc.rpt -droute_end_iter 20 -verbose 1} message]} {
  puts "FAIL probe: detailed route stopped: $message"
  exit 1
}
write_db $::env(PROBE_OUT)
