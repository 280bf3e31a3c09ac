# ============================================================================
# report_stage.tcl  Size, timing and clocks of one flow stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Placement estimates before the tree and after it, global routes at
# global routing, and extraction once routed.
switch -glob $stage {
  3_* {
    estimate_parasitics -placement
  }
  4_* {
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
  }
  5_1_* {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
  }
  default {
    # Nets named like instances lose their inner nodes in the SPEF reader
    source [file join [file dirname [info script]] net_names.tcl]
    pcu_unique_net_names
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/${stage}_report.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_report.spef
    }
  }
}

utl::teeFileBegin $::env(REPORTS_DIR)/${stage}_timing.rpt

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

set cells       0
set flops       0
set gates       0
set buffers     0
set slvt        0
set cell_area   0
set macro_area  0
set tap_area    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  switch -regexp [$master getName] {
    {^(DFF|SDF)}    { incr flops }
    {^ICG}          { incr gates }
    {^(BUF|HB|INV)} { incr buffers }
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "stage          $stage"
puts [format "die            %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "core           %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "cells          %d (%d flip-flops, %d clock gates, %d buffers and inverters)" \
  $cells $flops $gates $buffers]
puts [format "SLVT cells     %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "cell area      %.0f um2" $cell_area]
puts [format "macro area     %.0f um2" $macro_area]
puts [format "utilization    %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Read-register channels
# ----------------------------------------------------------------------------

foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL" || ![string match channel_* [$group getName]]} {
    continue
  }
  set box  [lindex [$region getBoundaries] 0]
  set used 0.0
  set held 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
      incr held
    }
  }
  puts [format "%-14s %d cells, %.1f%% cell density" [$group getName] $held \
    [expr {100.0 * $used / ([$box getDX] * [$box getDY])}]]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Every pin on a clock net, from the clock ports through buffers, inverters
# and clock gates to the register and memory clock pins
proc clock_pins {port} {
  set pins {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      lappend pins $iterm
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

if {![string match 3_* $stage]} {
  set_propagated_clock [all_clocks]
  foreach clock {core_clk ring_clk} {
    set worst_slew 0
    set worst_pin  ""
    set pins [clock_pins $clock]
    foreach iterm $pins {
      set name  "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin   [get_pins $name]
      set slew  [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  $name
      }
    }
    puts [format "%-14s %d clock pins, worst transition at SS %.1f ps (%s)" \
      $clock [llength $pins] $worst_slew $worst_pin]
  }
  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
  report_clock_latency -scenes slow
}

# ----------------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------------

puts [format "FF hold           WNS %.1f ps  TNS %.1f ps" \
  [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min]]

# ----------------------------------------------------------------------------
# Setup at SS
# ----------------------------------------------------------------------------

# The flow times scan_enable as free. Sign-off's functional mode holds it at
# 0, which drops the shift paths from the list below.
puts [format "SS flow view      WNS %.1f ps  TNS %.1f ps" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max]]

set_case_analysis 0 [get_ports scan_enable]
puts [format "SS with aging     WNS %.1f ps  TNS %.1f ps" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max]]

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout capacitance slew} -digits 1

# Without aging the slow corner keeps the 5% of OCV alone, and the macro the
# 10% of its typical-only view.
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
puts [format "SS without aging  WNS %.1f ps  TNS %.1f ps" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max]]

utl::teeFileEnd
