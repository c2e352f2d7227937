# ============================================================================
# top_views.tcl : top abstract and timing view of one corner
# ============================================================================

# Run once a corner, with only that corner's libraries read. With several
# corners loaded the fast view takes the slow clock-to-output, which hides
# hold misses at the chip.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The flow's SDC is read afresh with top_views set, which leaves out the
# port drivers. A driver would be counted into every arc of the model.
set ::top_views 1
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model counts the tree's own delay from the clock pins, not a source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)
write_timing_model -corner $corner -library_name tmb_top_$corner $::env(VIEW_DIR)/tmb_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tmb_top.lef
}
