# ============================================================================
# clusters.tcl  Spatial grouping of pins for buffer trees
# ============================================================================

# Splits {x y item} entries at the median of the longer side until each
# group holds at most limit entries and spans at most span dbu (x plus y)
proc split_groups {entries limit {span 0}} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] == 1 ||
      ([llength $entries] <= $limit && ($span == 0 || $dx + $dy <= $span))} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $entries]
  set half   [expr {[llength $sorted] / 2}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_groups [lrange $sorted $half end] $limit $span]]
}
