# ============================================================================
# cts_pre.tcl : clock wire estimate before the panel tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5
