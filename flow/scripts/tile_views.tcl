# ============================================================================
# tile_views.tcl : tile abstract and timing view of one corner
# ============================================================================

# Run once a corner, with only that corner's libraries read. With several
# corners loaded the fast view takes the slow clock-to-output, which hides
# hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# The flow's SDC is read afresh with tile_views set, which leaves out the
# port drivers. A driver would be counted into every arc of the model.
set ::tile_views 1
set built [expr {[string index $stage 0] >= 4}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set parasitics $::env(RESULTS_DIR)/$stage.spef
if {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# The model counts the tree's own delay from the clock pin, not a source latency
if {$built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)
write_timing_model -corner $corner -library_name tmb_tile_$corner $::env(VIEW_DIR)/tmb_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tmb_tile.lef
}
