# ============================================================================
# hold_repair.tcl  Hold repair at the fast corner's derates
# ============================================================================
# OpenSTA keeps one set of derates for a session, and the constraints load
# the slow corner's, whose late cell derate of 1.09 carries 4% of aging
# (PCU Design Specification, section 10). Hold at FF is then repaired
# against a capture clock about 14 ps later than the fast corner's own 1.05
# gives on a 340 ps tree. pcu_repair_hold repairs hold against the fast
# corner's late derates (1.05 on cells, 1.10 on the memories) with a setup
# margin that stands for the aging the fast derates do not see, and then
# restores the slow values that it is given. Sourced by cts_post.tcl and
# global_route_pre.tcl.

proc pcu_repair_hold {cell_late macro_late} {
  if {$::env(HOLD_REPAIR_DERATES) eq "fast"} {
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
  } elseif {$::env(HOLD_REPAIR_DERATES) ne "slow"} {
    utl::error FLW 944 "HOLD_REPAIR_DERATES is $::env(HOLD_REPAIR_DERATES), not fast or slow"
  }
  repair_timing_helper -hold -setup_margin $::env(HOLD_REPAIR_SETUP_MARGIN)
  set_timing_derate -late -cell_delay $cell_late
  set_timing_derate -late -cell_delay $macro_late [get_lib_cells */fakeram7_128x64]
}

# Late cell derates of the cells and of the memories in a constraints file
# written by write_sdc, as {cell macro}
proc pcu_sdc_late_derates {file} {
  set cell  ""
  set macro ""
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_timing_derate -cell_delay -late ([0-9.]+)$} $line -> value]} {
      set cell $value
    } elseif {[regexp {^set_timing_derate -cell_delay -late ([0-9.]+) \[get_lib_cells \{fakeram7_128x64/} $line -> value]} {
      set macro $value
    }
  }
  close $stream
  if {$cell eq "" || $macro eq ""} {
    utl::error FLW 945 "no late cell derates of the cells and the memories in $file"
  }
  return [list $cell $macro]
}
