# ============================================================================
# global_route_pre.tcl  Layers of the clock nets above the leaf level
# ============================================================================

# The router keeps every clock net that reaches no register clock pin on
# these layers. Leaf nets, into flip-flops, latches and memories, take the
# signal layers.
set_routing_layers -clock M6-M7
