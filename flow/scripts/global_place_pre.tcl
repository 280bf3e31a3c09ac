# ============================================================================
# global_place_pre.tcl  Scan enable held out of the placer's buffering
# ============================================================================

# The placer's timing repair stops with RSZ-2008 while buffering the scan
# enable, which reaches every flip-flop. The net is left alone through
# global placement and is buffered by the resizing step after it.
set scan_enable [[[ord::get_db_block] findBTerm scan_enable] getNet]
set_dont_touch [get_nets [$scan_enable getName]]

# ----------------------------------------------------------------------------
# Partial blockages along the pin band and under the memory row
# ----------------------------------------------------------------------------

# After the first placement the bottom 12 um of the core, beside the 1,188
# south pins, held the port buffers, the PHV input and alignment registers
# and their inverters at 80 to 93% cell density, and two thirds of the
# global route overflow lay there (runs r02 and r03). The placer counts a
# partial blockage's share of sites as taken, so these bands make it spread
# that logic inward. The bands hold during global placement only and are
# removed after it (global_place_post.tcl), since the legalizer takes them as
# hard blockages.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# {bottom top max_density} in um from the core's lower edge
set ::pcu_south_bands {{0 8 45} {8 16 70}}
set ::pcu_partial_blockages {}
foreach band $::pcu_south_bands {
  lassign $band bottom top density
  set blockage [odb::dbBlockage_create $block [$core xMin] \
    [expr {[$core yMin] + round($bottom * $dbu)}] [$core xMax] \
    [expr {[$core yMin] + round($top * $dbu)}]]
  $blockage setMaxDensity $density
  lappend ::pcu_partial_blockages $blockage
}

# The placer counts every blockage as fixed area inside each region too, so
# with them the read-register channels (macros.tcl) had no room left and
# placement diverged. The channels' regions are taken off for global
# placement and put back after it, before legalization; a partial blockage
# over each channel keeps other logic mostly out of it meanwhile.
set ::pcu_channels {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL" || ![string match channel_* [$group getName]]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend ::pcu_channels [list [$group getName] [$region getRegionType] $box [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setMaxDensity 30
  lappend ::pcu_partial_blockages $blockage
}

# A band of the same kind under the memory row, where the decoders, the
# memory input registers and their hold buffers meet
set memory_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set memory_bottom [expr {min($memory_bottom, [[$inst getBBox] yMin])}]
  }
}
set blockage [odb::dbBlockage_create $block [$core xMin] \
  [expr {$memory_bottom - round(8 * $dbu)}] [$core xMax] $memory_bottom]
$blockage setMaxDensity 70
lappend ::pcu_partial_blockages $blockage
utl::report "global_place_pre: [llength $::pcu_partial_blockages] partial blockages,\
  [llength $::pcu_channels] channel regions taken off"
