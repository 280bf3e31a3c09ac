# ============================================================================
# pins.tcl  Pin placement along the south and north edges
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Port order
# ----------------------------------------------------------------------------

# Bits of a port, bit 0 first
proc port_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} {
      lappend bits [list 0 $bit]
    } elseif {[regexp {^(.+)\[(\d+)\]$} $bit -> base index] && $base eq $name} {
      lappend bits [list $index $bit]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 901 "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ordered_pins {block names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[port_bits $block $name]
  }
  return $pins
}

# Places one pin on the track of its layer nearest to x, twice as long as
# the layer's minimum area needs
proc place_on_track {name layer_name x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin lines pitch
  set x      [expr {$origin + round(($x - $origin) / double($pitch)) * $pitch}]
  set width  [$layer getWidth]
  set length [expr {max(2 * $width, int(ceil([$layer getArea] * $dbu * $dbu / $width)))}]
  place_pin -pin_name $name -layer $layer_name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {2.0 * $length / $dbu}]] \
    -force_to_die_boundary
}

# Spreads pins evenly from west to east, the layers taken in turn
proc place_row {pins layers x_start x_end y} {
  set count [llength $pins]
  set step  [expr {($x_end - $x_start) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    place_on_track [lindex $pins $i] $layer [expr {$x_start + ($i + 0.5) * $step}] $y
  }
  return $step
}

set south [ordered_pins $block {
  phv_data phv_valid phv_ready phv_program
  out_key_a out_key_b out_addr_a out_addr_b out_microcode out_valid out_ecc_error
}]

set north_west [ordered_pins $block {scan_in scan_enable core_rst_n}]
set ring_in    [ordered_pins $block {ring_in_valid ring_in_data ring_rst_n}]
set ring_out   [ordered_pins $block {ring_out_valid ring_out_data}]
set north_ring [concat $ring_in {core_clk ring_clk} $ring_out]
set north_east [ordered_pins $block {scan_out}]

set placed [concat $south $north_west $north_ring $north_east]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    utl::error FLW 902 "pins: port [$bterm getName] has no edge"
  }
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# The PHV and the results share the long edge in the match engine's order.
# M5 and M3 alternate, and each pin needs a free track on either side on its
# own layer.
set south_layers {M5 M3}
set south_width  [expr {[$core xMax] - [$core xMin]}]
set minimum_step 0
foreach name $south_layers {
  set pitch [[$tech findLayer $name] getPitch]
  set minimum_step [expr {max($minimum_step, 2.0 * $pitch / [llength $south_layers])}]
}
set capacity [expr {int($south_width / $minimum_step)}]
if {[llength $south] > $capacity} {
  utl::error FLW 903 "pins: [llength $south] south pins, room for $capacity"
}

set south_step [place_row $south $south_layers [$core xMin] [$core xMax] [$die yMin]]
utl::report [format "pins: %d south pins, %.3f um apart on %s, room for %d" \
  [llength $south] [expr {$south_step / $dbu}] [join $south_layers /] $capacity]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Ring and clock pins sit over the gap between the second and third macro
# pairs, on the vertical layers above the macros' obstructions. Clocks take
# M7, the layer of their trunk.
set centre      [expr {([$core xMin] + [$core xMax]) / 2}]
set ring_pitch  [expr {3 * [[$tech findLayer M5] getPitch]}]
set ring_half   [expr {[llength $north_ring] * $ring_pitch / 2}]
set ring_layers {M5}
place_row $ring_in $ring_layers [expr {$centre - $ring_half}] [expr {$centre - $ring_pitch}] [$die yMax]
place_on_track core_clk M7 [expr {$centre - $ring_pitch / 2}] [$die yMax]
place_on_track ring_clk M7 [expr {$centre + $ring_pitch / 2}] [$die yMax]
place_row $ring_out $ring_layers [expr {$centre + $ring_pitch}] [expr {$centre + $ring_half}] [$die yMax]

set west_end   [expr {$centre - $ring_half - 10 * $dbu}]
set east_start [expr {$centre + $ring_half + 10 * $dbu}]
place_row $north_west {M5} [$core xMin] $west_end [$die yMax]
place_row $north_east {M5} $east_start [$core xMax] [$die yMax]
