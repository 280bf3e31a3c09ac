# ============================================================================
# wire_signatures.tcl  Each net's wire, in short, for comparing two routed blocks
# ============================================================================
# Not a flow step. Reads PROBE_ODB and writes PROBE_OUT, a line per signal
# net with wire: name, then the summed longer sides (dbu) of its wire's
# shapes on each routing layer and the count of vias (as the clock passes'
# cr_wire_nodes reads them), and the cells on the net, as
# "name<TAB>M2=...,M3=...,vias=...<TAB>cell cell ...". A second file lists, for
# each cell, its master and location ("cell<TAB>master<TAB>x<TAB>y"), in
# PROBE_OUT.cells. Two such files from two blocks give the nets whose wire
# changed and the cells that changed between them.

source [file join [file dirname [info script]] common.tcl]
probe_require {PROBE_ODB PROBE_OUT}
read_db $::env(PROBE_ODB)
# The clock passes' wire reader (cr_wire_nodes); its procedures make their
# work folder under RESULTS_DIR
set ::env(RESULTS_DIR) [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] wire_signatures_probe]
set ::env(CLOCK_ROUTE_PASS) procs
set ::env(NUM_CORES) 1
source [file join [file dirname [info script]] .. .. flow scripts clock_route.tcl]
cr_init
set block [ord::get_db_block]
set handle [open $::env(PROBE_OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  # A wire shape's box by layer, the longer side; a via counted once
  set lengths [dict create]
  set vias 0
  foreach node [cr_wire_nodes [$net getWire]] {
    lassign $node is_via boxes
    if {$is_via} {
      incr vias
      continue
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  set fields {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend fields "$layer=[dict get $lengths $layer]"
  }
  lappend fields "vias=$vias"
  set cells [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
  puts $handle "[$net getName]\t[join $fields ,]\t[join $cells { }]"
  incr count
}
close $handle
set handle [open $::env(PROBE_OUT).cells w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
}
close $handle
puts "probe: $count nets with wire written to $::env(PROBE_OUT)"
