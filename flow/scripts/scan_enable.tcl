# ============================================================================
# scan_enable.tcl  Buffer tree of the scan enable
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set port  [$block findBTerm scan_enable]
set root  [$port getNet]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Splits {x y iterm} entries at the median of the longer side until each
# group holds at most limit entries
proc split_groups {entries limit} {
  if {[llength $entries] <= $limit} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $entries]
  set half   [expr {[llength $sorted] / 2}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

# One buffer at the centre of a group, driving the group's pins
proc drive_group {group name master} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    lassign $entry x y iterm
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The enable switches between shift and capture in a scan test, and it is
# timed from its pin (flow/constraints/func.sdc and shift.sdc); its
# transition is held to the signal limit at every flip-flop and clock gate. Leaf buffers take up to
# 32 pins, the levels above up to 12 buffers each.
set entries {}
foreach iterm [$root getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend entries [list $x $y $iterm]
}
set sinks [llength $entries]

set leaf_master  [$db findMaster BUFx4f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx6f_ASAP7_75t_L]

set level 0
set limit 32
set master $leaf_master
while {[llength $entries] > 12} {
  set next {}
  set index 0
  foreach group [split_groups $entries $limit] {
    lappend next [drive_group $group "scan_enable_tree_${level}_$index" $master]
    incr index
  }
  utl::report "scan_enable: level $level has $index buffers"
  set entries $next
  set limit   12
  set master  $trunk_master
  incr level
}

# Port buffer under the pin, driving the top level
set buffer [odb::dbInst_create $block $trunk_master scan_enable_buffer]
[$buffer findITerm A] connect $root
set net [odb::dbNet_create $block scan_enable_buffered]
[$buffer findITerm Y] connect $net
foreach entry $entries {
  [lindex $entry 2] connect $net
}
set box [$port getBBox]
$buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] \
  [expr {[$core yMax] - [$trunk_master getHeight]}]
$buffer setPlacementStatus PLACED

utl::report "scan_enable: $sinks pins under $level levels"
