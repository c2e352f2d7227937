# ============================================================================
# config.mk : top layout settings by stage
# ============================================================================

LAYOUT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(LAYOUT_DIR)/floorplan.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM             = asap7
export DESIGN_NAME          = tmb_top
export DESIGN_NICKNAME      = tmb_top
export SYNTH_NETLIST_FILES  = $(TOP_NETLIST)
export SDC_FILE             = $(TOP_SDC)
export LAYOUT_SDC           = $(TOP_SDC)

export ASAP7_USE_VT        ?= RVT LVT SLVT
export CORNER               = WC
export CORNERS              = slow fast

# The tile enters as a hardened block, with one timing view per corner
export TILE_VIEWS
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(BANK_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/$(CKPT_MACRO).lib
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/$(BANK_MACRO).lef $(PLATFORM_DIR)/lef/$(CKPT_MACRO).lef \
                              $(TILE_VIEWS)/tmb_tile.lef
export ADDITIONAL_GDS       = $(TILE_GDS)
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/tmb_tile_slow.lib
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/tmb_tile_fast.lib
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/tmb_tile_typical.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export DIE_AREA             = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA            = $(TOP_CORE_MARGIN) $(TOP_CORE_MARGIN) \
                              $(shell awk "BEGIN {print $(TOP_WIDTH) - $(TOP_CORE_MARGIN)}") \
                              $(shell awk "BEGIN {print $(TOP_HEIGHT) - $(TOP_CORE_MARGIN)}")
export FOOTPRINT_TCL        = $(LAYOUT_DIR)/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL   = $(LAYOUT_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(LAYOUT_DIR)/scripts/top_macros.tcl
# The same 1.08 um halo cuts the rows and keeps cells off each macro, so the
# channels and the gaps beside the banks stay open to logic.
export MACRO_PLACE_HALO     = 1.08 1.08
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export POST_TAPCELL_TCL     = $(LAYOUT_DIR)/scripts/top_gates.tcl
export PDN_TCL              = $(LAYOUT_DIR)/scripts/top_pdn.tcl

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export SCAN_SYNC_FIRST_STAGE = *first_stage*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scripts/scan_stitch.tcl
export PLACE_DENSITY        ?= 0.60
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT      = 100
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/scripts/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export PRE_CTS_TCL          = $(LAYOUT_DIR)/scripts/cts_setup.tcl
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL         = $(LAYOUT_DIR)/scripts/post_cts.tcl
export KEEP_INPUT_BUFFERS   = core_rst_n apb_presetn
export BANK_CLOCK_TCL       = $(LAYOUT_DIR)/scripts/bank_clock.tcl
# Margins are in ps. Hold inside a block reads a few ps worse in flat timing
# than alone, so hold repair keeps 10 ps in hand.
export HOLD_SLACK_MARGIN    = 10
export SETUP_SLACK_MARGIN   = 0

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------
# Global routing capacity, with the router's own settings that stand with the tools
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/scripts/top_grt.tcl
export SKIP_REPORT_METRICS  = 1
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/scripts/final_eco.tcl
export ECO_FILL_CELLS       = $(FILL_CELLS)
# Port-path repair in the final stage, in ps
export ECO_SETUP_TARGET     = 60
export ECO_HOLD_COST        = 16
export ECO_HOLD_KEEP        = 15
export ECO_HOLD_MARGIN      = 10
export ECO_HOLD_SETUP_KEEP  = 10
# Only endpoints under the margin take buffers. Without that, release 1.0's
# final stage padded 4,129 buffers on paths that met, for 67 that did not.
export ECO_HOLD_ARGS        = $(ROUTER_HOLD_ARGS)
