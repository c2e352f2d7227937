# ============================================================================
# mode_sdc.tcl : constraints of one mode, written out resolved
# ============================================================================

# The mode's SDC takes its port budgets from the routed tree's mean register
# arrival, by a procedure of the sign-off's. The copy written here holds the
# resulting reference pins and values, and reads without that procedure.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(MODE_SDC_OUT)]
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
