# ============================================================================
# outline.tcl  Core and die from the synthesized footprint
# ============================================================================

read_db $::env(RESULTS_DIR)/1_synth.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Footprint
# ----------------------------------------------------------------------------

# LEF boxes, as sign-off measures utilization. The Liberty areas that
# CORE_UTILIZATION reads are some 6% smaller on this kit.
set cell_area  0.0
set macro_area 0.0
set macros     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$macros != 8} {
  utl::error FLW 931 "outline: $macros macros in the netlist, 8 expected"
}

# ----------------------------------------------------------------------------
# Core, twice as wide as high
# ----------------------------------------------------------------------------

set utilization 0.48
set site        NULL
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
if {$site eq "NULL"} {
  utl::error FLW 932 "outline: no site $::env(PLACE_SITE)"
}
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]

# Height to whole rows, then the width that gives the area
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows      [expr {round(sqrt($core_area / 2.0) / $row_height)}]
set height    [expr {$rows * $row_height}]
set width     [expr {round($core_area / $height / $site_width) * $site_width}]
utl::report [format "outline: footprint gives a core of %.3f x %.3f um" $width $height]

# Frozen outline
# The outline derived at the RTL freeze (27d90de) is kept through engineering
# changes, since the chip's floorplan holds the block's footprint. A change
# whose footprint moves the starting utilization more than half a point off
# 48% needs a new outline.
set rows   359
set height [expr {$rows * $row_height}]
set width  [expr {3599 * $site_width}]
set starting [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
if {abs($starting - 100.0 * $utilization) > 0.5} {
  utl::error FLW 933 [format "outline: %.2f%% utilization in the frozen outline" $starting]
}

# Margins of eight rows (2.16 um) to the south and north, and 80 sites
# (4.32 um) to the west and east
set margin_x 4.32
set margin_y 2.16

set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set die  [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

set fragment [open $::env(RESULTS_DIR)/outline.mk w]
puts $fragment [format "export CORE_AREA = %.3f %.3f %.3f %.3f" {*}$core]
puts $fragment [format "export DIE_AREA  = %.3f %.3f %.3f %.3f" {*}$die]
close $fragment

utl::report [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $width $height]
utl::report [format "outline: %.2f%% utilization, aspect %.3f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] [expr {$width / $height}]]
