# ============================================================================
# backend.mk  Clock tree, routing and finishing settings of the PCU
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder's dummy loads are CKINVDCx20 inverters, whose input
# alone breaks the clock transition limit on a spread net. Its own double
# spacing rule is left off, and POST_CTS_TCL sets one on M6 and M7 once the
# repair is done (CTS_CLOCK_SPACING). With that rule on the 402 upper nets
# the global router needed 19 extra rounds instead of 6 and 5.8% more wire,
# and ended without overflow.
export CTS_BUF_LIST        = BUFx12f_ASAP7_75t_L
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
                             -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
                             -macro_clustering_max_diameter 20 -dont_use_dummy_load -apply_ndr none
export CTS_MAX_FANOUT      = 10
export CTS_MAX_WIRE_LENGTH = 50
export CTS_CLOCK_SPACING   = 1
export CTS_GATE_REACH      = 60
export CTS_SLEW_TARGET     = 35
export CTS_SCAN_END_WINDOW = 100
export CTS_SCAN_END_OFFSET = 20
export CTS_OUTLIER_LOADS      = 8
export CTS_OUTLIER_REACH      = 20
export CTS_OUTLIER_LEAF_LOADS = 20
# Port registers further than this share of their clock's period (percent)
# from its mean arrival at SS move to a nearer leaf within the reach in um,
# or have their leaf hung higher, in up to CTS_PORT_ROUNDS rounds
# (cts_post.tcl, "Port registers"); the specification allows 5%.
export CTS_PORT_OFFSET        = 2.5
export CTS_PORT_REACH         = 20
export CTS_PORT_ROUNDS        = 5
# Clearance of the upper clock pins from the M5 straps, and the farthest
# shift along a row that clears them (cts_post.tcl, "Tree cells clear of
# the M5 straps", where the clearance is derived)
export CTS_STRAP_CLEARANCE    = 0.132
export CTS_STRAP_REACH        = 3.0
export PRE_CTS_TCL         = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL        = $(FLOW_DIR)/scripts/cts_post.tcl

# Timing is repaired in POST_CTS_TCL, once the constraints have been read
# again against the built tree. The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export PCU_SDC_FILE           = $(FLOW_DIR)/constraints/func.sdc

# Repair
# Hold is repaired with the fast corner's derates. HOLD_REPAIR_SETUP_MARGIN
# stands for the 4% of aging that the slow corner then lacks on a path of
# about 1 ns. Setup is repaired 10 ps beyond the limit, since the worst
# path of run r07 (a memory's write data) read +1.7 ps at global routing
# and -7.2 ps at sign-off.
export HOLD_SLACK_MARGIN        = 10
export SETUP_SLACK_MARGIN       = 10
export HOLD_REPAIR_DERATES      = fast
export HOLD_REPAIR_SETUP_MARGIN = 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_pre.tcl

# Nets of more loads than this are split by location before routing, in
# groups of at most FANOUT_SPLIT_GROUP loads behind one buffer each
# (global_route_pre.tcl)
export FANOUT_SPLIT_LOADS  = 24
export FANOUT_SPLIT_GROUP  = 16
export FANOUT_SPLIT_BUFFER = BUFx4f_ASAP7_75t_L

# The stage writes its database also with overflow left, so that the
# congestion map can be read; the route stage of the Makefile refuses to
# start detailed routing while any is left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 \
                           -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export PRE_FILLCELL_TCL     = $(FLOW_DIR)/scripts/fill_pre.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_report_pre.tcl
