# ============================================================================
# bare_net_guides.tcl  Global routes for nets left without guides
# ============================================================================
# Not a flow step. Reads PROBE_ODB (a 5_3_size_eco_bare_N.odb), lists the
# signal nets without a wire with their guide counts, routes only those
# globally, and then runs the detailed router as the repair does.
# Inputs: PROBE_ODB, PROBE_OUT, PROBE_THREADS.

source [file join [file dirname [info script]] common.tcl]
probe_require {PROBE_ODB PROBE_OUT PROBE_THREADS}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set_thread_count $::env(PROBE_THREADS)

proc bare_nets {block} {
  set bare {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare $net
    }
  }
  return $bare
}

set bare [bare_nets $block]
foreach net $bare {
  puts "probe: before, [$net getName] has [llength [$net getGuides]] guides"
  grt::add_net_to_route $net
}
set guided [llength [lsearch -all -not -exact [lmap net [$block getNets] {llength [$net getGuides]}] 0]]
puts "probe: before, $guided nets with guides"

set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set_routing_layers -signal M2-M7 -clock M6-M7
global_route
foreach net $bare {
  puts "probe: after global routing, [$net getName] has [llength [$net getGuides]] guides"
}
set guided [llength [lsearch -all -not -exact [lmap net [$block getNets] {llength [$net getGuides]}] 0]]
puts "probe: after global routing, $guided nets with guides"

detailed_route -output_drc $::env(PROBE_OUT).drc.rpt -droute_end_iter 20 -verbose 1
puts "probe: after detailed routing, [llength [bare_nets $block]] nets without a wire"
write_db $::env(PROBE_OUT)
