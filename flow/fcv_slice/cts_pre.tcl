# ============================================================================
# cts_pre.tcl    clock wire estimate for the slice tree
# ============================================================================

# The platform estimates clock wires at the signal average of 51 ohm/um.
# The tree is routed on M5 and M6, so its buffers are spaced for M5.
set_wire_rc -clock -layer M5
