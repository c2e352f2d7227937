# ============================================================================
# config.mk : tile layout settings by stage
# ============================================================================

LAYOUT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(LAYOUT_DIR)/floorplan.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM             = asap7
export DESIGN_NAME          = tmb_tile
export DESIGN_NICKNAME      = tmb_tile
export SYNTH_NETLIST_FILES  = $(TILE_NETLIST)
export SDC_FILE             = $(TILE_SDC)
export LAYOUT_SDC           = $(TILE_SDC)

# SLVT is left out of the tile. Repair closes on LVT instead, whose cells
# draw 5 to 10% more internal power than RVT, where SLVT cells draw 15 to 30%.
export ASAP7_USE_VT        ?= RVT LVT
export CORNER               = WC
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES)

# The bank macro is read only for its pin positions, which set the east pins
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export DIE_AREA             = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA            = $(TILE_CORE_MARGIN) $(TILE_CORE_MARGIN) \
                              $(shell awk "BEGIN {print $(TILE_WIDTH) - $(TILE_CORE_MARGIN)}") \
                              $(shell awk "BEGIN {print $(TILE_HEIGHT) - $(TILE_CORE_MARGIN)}")
export FOOTPRINT_TCL        = $(LAYOUT_DIR)/scripts/tile_pins.tcl
export POST_FLOORPLAN_TCL   = $(LAYOUT_DIR)/scripts/scan_swap.tcl
export PDN_TCL              = $(LAYOUT_DIR)/scripts/tile_pdn.tcl

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scripts/scan_stitch.tcl
export PLACE_DENSITY        ?= 0.66
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT      = 100

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export PRE_CTS_TCL          = $(LAYOUT_DIR)/scripts/cts_setup.tcl
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
# Tree leaves aim at 60 ps at SS. At the tree's own aim of 37.5 ps nearly
# every clock gate, which drives 16 registers, gets a buffer of its own.
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets \
                              -buf_list {$(CTS_BUF_LIST)} -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(LAYOUT_DIR)/scripts/post_cts.tcl
# Margins are in ps. Hold repair works on placement's parasitics, and routed
# hold has read 5 to 7 ps below them. The final stage mends the endpoints
# that routing leaves short, which costs fewer buffers than a larger margin.
export HOLD_SLACK_MARGIN    = 15
export SETUP_SLACK_MARGIN   = 0

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS  = 1

# Hold on the extracted wires in the final stage, in ps. Only the endpoints
# under 17 ps take buffers, and no hold buffer is taken out.
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/scripts/final_eco.tcl
export ECO_FILL_CELLS       = $(FILL_CELLS)
export ECO_SETUP_TARGET     = 0
export ECO_HOLD_COST        = 16
export ECO_HOLD_KEEP        = 15
export ECO_HOLD_MARGIN      = 17
export ECO_HOLD_SETUP_KEEP  = 15
export ECO_HOLD_ARGS        = $(ROUTER_HOLD_ARGS)
