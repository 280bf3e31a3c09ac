# ============================================================================
# detail_place_post.tcl  Supply pins after detailed placement
# ============================================================================

# Resizing adds buffers that the supply connections have not seen yet.
global_connect
