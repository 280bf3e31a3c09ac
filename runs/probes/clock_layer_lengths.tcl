# ============================================================================
# clock_layer_lengths.tcl  Upper clock wire off M6 and M7 by length
# ============================================================================
# Not a check (flow/checks/clock_layers.tcl is the check). Bins are set
# against the 0.110 um pin-stack allowance.

if {![info exists ::env(PROBE_ODB)] || ![file exists $::env(PROBE_ODB)]} {
  puts "FAIL probe: PROBE_ODB is not set or does not exist"
  exit 1
}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. .. flow checks clock_tree.tcl]

proc length_bin {length} {
  if {$length <= 0.110} { return "0.000-0.110" }
  if {$length < 0.2}    { return "0.110-0.2" }
  if {$length < 0.5}    { return "0.2-0.5" }
  if {$length < 2.0}    { return "0.5-2" }
  return ">2"
}

set nets 0
set unrouted 0
set by_net   [dict create]
set by_shape [dict create]
foreach entry [clock_tree_nets $block] {
  lassign $entry port net drives_tree
  if {!$drives_tree} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    continue
  }
  set worst 0.0
  set worst_layer M6
  foreach shape [clock_wire_shapes $net $dbu] {
    lassign $shape layer length
    if {$layer in {M6 M7}} {
      continue
    }
    if {$length > 0.110} {
      dict incr by_shape "$layer [length_bin $length]"
    }
    if {$length > $worst} {
      set worst $length
      set worst_layer $layer
    }
  }
  dict incr by_net "[length_bin $worst] $worst_layer"
}
set over 0
dict for {key count} $by_net {
  if {![string match "0.000-0.110 *" $key]} {
    incr over $count
  }
}
puts "probe: $nets upper clock nets, $unrouted without wire, $over with a shape off M6 and M7 over 0.110 um"
foreach key [lsort [dict keys $by_net]] {
  puts "probe: nets by longest shape $key: [dict get $by_net $key]"
}
foreach key [lsort [dict keys $by_shape]] {
  puts "probe: shapes over 0.110 um $key: [dict get $by_shape $key]"
}
