# ============================================================================
# stack_patches.tcl  The stacks' router patches against a routed block
# ============================================================================
# Not a flow step. The merge of the clock passes stops when a patch of the
# upper nets' wire is not covered by its rewritten wire (cr_patches_lost in
# flow/scripts/clock_route.tcl); this probe shows that test failing on a
# block routed before 4e7d55a. Two modes, each a session of its own:
#   PROBE_MODE=read   reads PROBE_ODB (a clock_route/stacks.odb) and the
#                     pins.tsv beside it, and writes each stack's patches
#                     to PROBE_OUT as net, layer and box
#   PROBE_MODE=judge  reads PROBE_ODB (a routed block) and PROBE_IN (the
#                     first mode's output), and prints how many patches no
#                     shape of their net's routed wire covers
# Inputs: PROBE_MODE, PROBE_ODB, PROBE_IN or PROBE_OUT. On release run r18
# (4,887 stack patches) the judge mode printed 4,887 not covered on its
# 5_2_route.odb.

source [file join [file dirname [info script]] common.tcl]
probe_require {PROBE_MODE PROBE_ODB}
read_db $::env(PROBE_ODB)
set ::env(CLOCK_ROUTE_PASS) procs
# The passes' procedures make their work folder under RESULTS_DIR
set ::env(RESULTS_DIR) [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] stack_patches_probe]
set ::env(NUM_CORES) 1
source [file join [file dirname [info script]] .. .. flow scripts clock_route.tcl]
cr_init
set block [ord::get_db_block]
switch -- $::env(PROBE_MODE) {
  read {
    probe_require {PROBE_OUT}
    set out [open $::env(PROBE_OUT) w]
    set handle [open [file join [file dirname $::env(PROBE_ODB)] pins.tsv]]
    foreach line [split [string trim [read $handle]] "\n"] {
      lassign [split $line "\t"] net inst pin wire_id
      foreach patch [cr_wire_patches [odb::dbWire_getWire $block $wire_id]] {
        puts $out [join [list $net [[lindex $patch 0] getName] {*}[lrange $patch 1 4]] "\t"]
      }
    }
    close $handle
    close $out
  }
  judge {
    probe_require {PROBE_IN}
    set tech [ord::get_db_tech]
    set by   [dict create]
    set handle [open $::env(PROBE_IN)]
    foreach line [split [string trim [read $handle]] "\n"] {
      lassign [split $line "\t"] net layer x0 y0 x1 y1
      dict lappend by $net [list [$tech findLayer $layer] $x0 $y0 $x1 $y1]
    }
    close $handle
    set total 0
    set lost  0
    dict for {net patches} $by {
      set found [$block findNet $net]
      if {$found eq "NULL" || [$found getWire] eq "NULL"} {
        puts "FAIL probe: no routed net $net"
        exit 1
      }
      incr total [llength $patches]
      incr lost [cr_patches_lost $patches [$found getWire]]
    }
    puts "stack_patches: $total stack patches, $lost not covered by the routed wire"
  }
  default {
    puts "FAIL probe: unknown PROBE_MODE $::env(PROBE_MODE)"
    exit 1
  }
}
