# ============================================================================
# report_place.tcl  Placed size and slow-corner timing of the PCU
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
utl::teeFileBegin $::env(REPORTS_DIR)/3_place_timing.rpt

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

# Without aging the slow corner keeps the 5% of OCV alone, and the macro the
# 10% of its typical-only view.
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
puts [format "SS without aging  WNS %.1f ps  TNS %.1f ps" \
  [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max]]

utl::teeFileEnd
