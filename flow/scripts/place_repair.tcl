# ============================================================================
# place_repair.tcl : setup repair on the placed top, ahead of the tree
# ============================================================================

# Wires from the column registers to the far tile row cross about 150 um,
# and the placer's own buffering leaves them as chains of small buffers
# (slews near 270 ps). Resizing them here, on ideal clocks, keeps the tree
# stage's repair small and the placed timing near the period.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_pin_swap

detailed_placement
check_placement
estimate_parasitics -placement
