# ============================================================================
# cts_post.tcl    register tree balanced after the tree builder
# ============================================================================

# Timing is repaired afterwards in a session of its own (cts_repair.tcl).
# Read here again over the SDC that the stage loaded, the top's APB paths
# were timed against the wrong clock (-3.3 ns) and no hold check was left,
# which a fresh session reading the same SDC once does not show.
source [file join [file dirname [info script]] tree_balance.tcl]
