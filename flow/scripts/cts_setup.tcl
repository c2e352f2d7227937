# ============================================================================
# cts_setup.tcl : clock wire estimate for the tree builder
# ============================================================================

# The platform prices clock wires at its average signal layer. The tree is
# routed on M4 and above, so it is estimated on M5 to avoid an overbuilt tree.
set_wire_rc -clock -layer M5
