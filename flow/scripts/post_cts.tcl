# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# The port delays count from the mean register arrival, which exists only
# once the tree is built, so the flow's own SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[info exists ::env(BANK_CLOCK_TCL)]} {
  source $::env(BANK_CLOCK_TCL)
}

repair_timing_helper
detailed_placement
check_placement
