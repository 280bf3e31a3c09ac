# ============================================================================
# global_place_post.tcl  Scan chains and supply pins after global placement
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# Scan enable back to the resizer, first as a tree of its own
set scan_enable [[[ord::get_db_block] findBTerm scan_enable] getNet]
unset_dont_touch [get_nets [$scan_enable getName]]
source [file join [file dirname [info script]] scan_enable.tcl]

# Port buffers, the scan cells and the placer's timing repair add cells
# that the supply connections have not seen yet.
global_connect
