# ============================================================================
# global_place_pre.tcl  Scan enable held out of the placer's buffering
# ============================================================================

# The placer's timing repair stops with RSZ-2008 while buffering the scan
# enable, which reaches every flip-flop. The net is left alone through
# global placement and is buffered by the resizing step after it.
set scan_enable [[[ord::get_db_block] findBTerm scan_enable] getNet]
set_dont_touch [get_nets [$scan_enable getName]]
