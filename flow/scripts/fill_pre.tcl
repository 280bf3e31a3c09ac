# ============================================================================
# fill_pre.tcl  Transition repair and strap keep-outs ahead of filler cells
# ============================================================================

# Transition repair on the routed block by threshold swap, with the
# router's database loaded (route_vt_eco.tcl)
source [file join [file dirname [info script]] route_vt_eco.tcl]

# Setup and transition repair that the threshold swap leaves, and the
# router's remaining markers, by threshold swap and upsizing with
# incremental routing (route_size_eco.tcl)
source [file join [file dirname [info script]] route_size_eco.tcl]

# The keep-outs of pdn_post.tcl served placement, and they still serve
# the repair's legalization above: in release run r12 they were removed
# first, and two of its twelve repeaters went under the V2 to V4 stacks of
# an M5 strap pair, where the detailed router found no access to their
# output pins and left their nets unrouted. Filler cells must close the
# rows under the straps, so the keep-outs go now.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::report "fill_pre: $removed placement blockages removed"
