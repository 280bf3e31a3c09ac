# ============================================================================
# global_place_post.tcl  Scan chains and supply pins after global placement
# ============================================================================

# The partial blockages of global_place_pre.tcl served the placer only
foreach blockage $::pcu_partial_blockages {
  odb::dbBlockage_destroy $blockage
}
utl::report "global_place_post: [llength $::pcu_partial_blockages] partial blockages removed"

# The read-register channels back as regions, ahead of legalization
foreach channel $::pcu_channels {
  lassign $channel name type box members
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}
utl::report "global_place_post: [llength $::pcu_channels] channel regions put back"

source [file join [file dirname [info script]] scan_stitch.tcl]

# Scan enable back to the resizer, first as a tree of its own
set scan_enable [[[ord::get_db_block] findBTerm scan_enable] getNet]
unset_dont_touch [get_nets [$scan_enable getName]]
source [file join [file dirname [info script]] scan_enable.tcl]

# Port buffers, the scan cells and the placer's timing repair add cells
# that the supply connections have not seen yet.
global_connect
