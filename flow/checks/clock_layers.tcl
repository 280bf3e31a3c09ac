# ============================================================================
# clock_layers.tcl  Layers of the clock nets above the leaf level
# ============================================================================
# Every clock net from a clock port through the last buffer level before
# the flip-flops must be routed on M6 and M7. Only the via stacks down to
# the pins may use other layers, so a wire shape on another layer longer
# than one step of such a stack fails the net.

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL setup: CHECK_ODB is not set or does not exist"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Longest wire of a legal stack from an M1 pin to M6, the M5 step to an M6
# track with both via pads (PCU Design Specification, section 9.1)
set stack_step 0.110

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_tree.tcl]

set upper {}
set leaves 0
foreach entry [clock_tree_nets $block] {
  lassign $entry port net drives_tree
  if {$drives_tree} {
    lappend upper $net
  } else {
    incr leaves
  }
}

# ----------------------------------------------------------------------------
# Wire layers
# ----------------------------------------------------------------------------

set failed_nets {}
set unrouted {}
set total 0.0
foreach net $upper {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set worst 0.0
  foreach shape [clock_wire_shapes $net $dbu] {
    lassign $shape layer length
    set total [expr {$total + $length}]
    if {$layer ni {M6 M7} && $length > $worst} {
      set worst $length
      set worst_layer $layer
    }
  }
  if {$worst > $stack_step} {
    lappend failed_nets [format "%s (%.3f um on %s)" [$net getName] $worst $worst_layer]
  }
}

set detail [format "%d nets above the leaves, %d leaf nets, %.0f um of wire" [llength $upper] $leaves $total]
if {[llength $upper] == 0 || [llength $unrouted] > 0} {
  puts "FAIL clock_layers: $detail, unrouted: [lrange $unrouted 0 9]"
  exit 1
} elseif {[llength $failed_nets] > 0} {
  puts "FAIL clock_layers: $detail, [llength $failed_nets] with wire off M6 and M7:"
  foreach entry $failed_nets {
    puts "  $entry"
  }
  exit 1
}
puts "PASS clock_layers: $detail, all on M6 and M7 apart from pin stacks"
