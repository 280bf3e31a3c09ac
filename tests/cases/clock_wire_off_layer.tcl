# ============================================================================
# clock_wire_off_layer.tcl  Upper clock net with a wire on M3
# ============================================================================
# Reads CHECK_ODB, rewires one core clock net above the leaves with a
# straight M3 segment from its driver to one load and writes BAD_ODB. The
# clock layer check must then fail on that net alone. SEGMENT_LAYER (M3
# unless set) moves the segment to another layer for a control run.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set upper_layer   [$tech findLayer M6]
set segment_layer [$tech findLayer M3]
if {[info exists ::env(SEGMENT_LAYER)]} {
  set segment_layer [$tech findLayer $::env(SEGMENT_LAYER)]
}
set min_length [expr {5 * $dbu}]

# ----------------------------------------------------------------------------
# Clock nets above the leaves
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow checks clock_tree.tcl]

set upper {}
foreach entry [clock_tree_nets $block] {
  lassign $entry port net drives_tree
  if {$drives_tree} {
    lappend upper [list $port $net]
  }
}

# ----------------------------------------------------------------------------
# Driver and load points
# ----------------------------------------------------------------------------

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return ""
}

proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return $points
}

# ----------------------------------------------------------------------------
# Net to break
# ----------------------------------------------------------------------------

# First core clock net with an instance driver and a load at least
# min_length away in x, so that the segment is far longer than a via landing pad
set bad_net ""
foreach entry $upper {
  lassign $entry port net
  if {$port ne "core_clk" || [llength [$net getBTerms]] > 0} {
    continue
  }
  lassign [driver_point $net] x0 y0
  foreach point [load_points $net] {
    if {abs([lindex $point 0] - $x0) >= $min_length} {
      set bad_net  $net
      set bad_load $point
      break
    }
  }
  if {$bad_net ne ""} {
    break
  }
}
if {$bad_net eq ""} {
  puts "ERROR no core clock net above the leaves has a load [expr {$min_length / $dbu}] um from its driver"
  exit 1
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# One path per load, along x and then y, on the given layer
proc add_path {encoder layer x0 y0 x1 y1} {
  if {$x0 == $x1 && $y0 == $y1} {
    return
  }
  $encoder newPath $layer "ROUTED"
  $encoder addPoint $x0 $y0
  if {$x0 != $x1} {
    $encoder addPoint $x1 $y0
  }
  if {$y0 != $y1} {
    $encoder addPoint $x1 $y1
  }
}

proc draw_net {net upper_layer {odd_load ""} {odd_layer ""}} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  lassign [driver_point $net] x0 y0
  foreach point [load_points $net] {
    lassign $point x1 y1
    if {$point eq $odd_load} {
      add_path $encoder $odd_layer $x0 $y0 $x1 $y0
      add_path $encoder $upper_layer $x1 $y0 $x1 $y1
    } else {
      add_path $encoder $upper_layer $x0 $y0 $x1 $y1
    }
  }
  $encoder end
}

# The check reads shapes only, so plain M6 stand-ins are drawn for every
# other upper net that has no wire yet. This keeps the M3 segment the only
# failure on a database without detailed routing.
set filled 0
foreach entry $upper {
  set net [lindex $entry 1]
  if {$net eq $bad_net} {
    draw_net $net $upper_layer $bad_load $segment_layer
  } elseif {[$net getWire] eq "NULL"} {
    draw_net $net $upper_layer
    incr filled
  }
}

puts "Drew M6 wires on $filled of [llength $upper] clock nets above the leaves"
puts [format "Segment on %s of %.2f um" [$segment_layer getName] \
  [expr {abs([lindex $bad_load 0] - [lindex [driver_point $bad_net] 0]) / double($dbu)}]]
puts "BAD NET [$bad_net getName]"
write_db $::env(BAD_ODB)
