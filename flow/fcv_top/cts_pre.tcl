# ============================================================================
# cts_pre.tcl    clock wire estimate for the top tree
# ============================================================================

# The platform estimates clock wires at the signal average of 51 ohm/um.
# The spine's tree runs on M5 and above, so its buffers are spaced for M5.
set_wire_rc -clock -layer M5
