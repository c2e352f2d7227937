# ============================================================================
# flow.mk : layout stages of the tile and the top
# ============================================================================

# Each level runs the flow scripts in build/flow/<level>. A stage reuses the
# saved database of the stage before it. The flow itself goes by dates and
# takes the netlist as given, so a stamp of each level's inputs clears the
# level's stages whenever their content changes, and the level is redone from
# its floorplan. make tile-clean-<stage> reruns from a later stage by hand.

LAYOUT_THREADS ?= 4
LAYOUT_ROOT    ?= $(CURDIR)/build/flow

layout_results = $(LAYOUT_ROOT)/$(1)/results/asap7/$(1)/base

# The netlist and SDC enter as the flow's synthesis results, and -o keeps the
# flow from rebuilding them.
layout_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(LAYOUT_ROOT)/$(1) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  TILE_NETLIST=$(abspath $(TILE_NETLIST)) TILE_SDC=$(abspath $(TILE_SDC)) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  TILE_VIEWS=$(TILE_VIEWS) TILE_GDS=$(TILE_FINAL_GDS) \
  ROUTER_GRT_TCL=$(ROUTER_GRT_TCL) ROUTER_HOLD_ARGS=$(ROUTER_HOLD_ARGS) \
  $(LAYOUT_FLAGS) \
  -o $(call layout_results,$(1))/1_2_yosys.v \
  -o $(call layout_results,$(1))/1_2_yosys.sdc

# layout_run: level, script, log name, then variables for the script
layout_run = $(call layout_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(3) $(4)

# The flow keeps the log of a failed final report, and would take it as done
# at the next call, so the log goes with the failure
layout_finish = $(call layout_make,$(1)) finish || { rm -f $(LAYOUT_ROOT)/$(1)/logs/asap7/$(1)/base/6_report.log; exit 1; }

# layout_def: level, stage database, name of the DEF and netlist
layout_def = $(call layout_run,$(1),write_def.tcl,write_$(3), \
  ODB_FILE=$(call layout_results,$(1))/$(2).odb DEF_FILE=$(LAYOUT_ROOT)/$(1)/$(1)_$(3).def)

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
TILE_RESULTS    := $(call layout_results,tmb_tile)
TILE_PLACED_DEF := $(LAYOUT_ROOT)/tmb_tile/tmb_tile_gpl.def
TILE_PLACED_V   := $(LAYOUT_ROOT)/tmb_tile/tmb_tile_gpl.v
TILE_FINAL_DEF  := $(TILE_RESULTS)/6_final.def
TILE_FINAL_GDS  := $(TILE_RESULTS)/6_final.gds
TILE_FINAL_V    := $(TILE_RESULTS)/6_final.v

# Each level's stamp counts only the scripts that its own settings name and
# those they source, so that a change at the top leaves the tile's GDS alone
TILE_SCRIPTS = flow/floorplan.mk $(addprefix flow/scripts/,tile_pins.tcl pin_procs.tcl scan_swap.tcl \
  tile_pdn.tcl scan_stitch.tcl cts_setup.tcl post_cts.tcl final_eco.tcl final_rc.tcl write_def.tcl tile_views.tcl)
TOP_SCRIPTS  = flow/floorplan.mk $(addprefix flow/scripts/,top_pins.tcl pin_procs.tcl top_plan.tcl scan_swap.tcl \
  top_macros.tcl top_gates.tcl top_pdn.tcl scan_stitch.tcl place_repair.tcl cts_setup.tcl post_cts.tcl \
  bank_clock.tcl top_grt.tcl final_eco.tcl final_rc.tcl write_def.tcl) $(ROUTER_GRT_TCL)
clear_stages = rm -f $(1)/1_synth.* $(1)/[2-6]_* $(1)/route.guide $(1)/updated_clks.sdc

# GDS headers carry the time of writing: give them one fixed date
fix_gds_dates = python3 scripts/gds_dates.py $(call layout_results,$(1))/6_final.gds

$(TILE_RESULTS)/inputs.sha256: FORCE
	$(call content_stamp,$(TILE_NETLIST) $(TILE_SDC) flow/tmb_tile/config.mk $(TILE_SCRIPTS),threads $(LAYOUT_THREADS))

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST) $(TILE_RESULTS)/inputs.sha256
	mkdir -p $(dir $@)
	$(call clear_stages,$(TILE_RESULTS))
	cp $< $@

$(TILE_RESULTS)/1_2_yosys.sdc: $(TILE_RESULTS)/inputs.sha256
	mkdir -p $(dir $@)
	cp $(TILE_SDC) $@

.PHONY: tile-floorplan tile-gpl tile-place tile-place-report tile-cts tile-cts-report tile-route tile-final tile-views
tile-floorplan: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc
	$(call layout_make,tmb_tile) floorplan
	$(call layout_def,tmb_tile,2_floorplan,floorplan)

# Through global placement with the chains stitched, as in CI
tile-gpl: tile-floorplan
	$(call layout_make,tmb_tile) $(TILE_RESULTS)/3_3_place_gp.odb
	$(call layout_def,tmb_tile,3_3_place_gp,gpl)
	$(call layout_run,tmb_tile,place_checks.tcl,place_checks,CHECK_ODB=3_3_place_gp.odb CHECK_SDC=2_floorplan.sdc)

tile-place: tile-floorplan
	$(call layout_make,tmb_tile) place
	$(call layout_def,tmb_tile,3_place,place)

tile-place-report: tile-place
	$(call layout_run,tmb_tile,place_report.tcl,place_report)

tile-cts: tile-place
	$(call layout_make,tmb_tile) cts
	$(call layout_def,tmb_tile,4_cts,cts)

tile-cts-report: tile-cts
	$(call layout_run,tmb_tile,cts_report.tcl,cts_report)

tile-route: tile-cts
	$(call layout_make,tmb_tile) route
	$(call layout_def,tmb_tile,5_route,route)

tile-final: tile-route
	$(call layout_finish,tmb_tile)
	$(call fix_gds_dates,tmb_tile)

# One session a corner, from the routed tile unless VIEW_STAGE names another
VIEW_STAGE      ?= 6_final
TILE_VIEWS      := $(LAYOUT_ROOT)/tmb_tile/views
TILE_LEF        := $(TILE_VIEWS)/tmb_tile.lef
TILE_VIEW_FILES := $(TILE_LEF) $(foreach corner,slow typical fast,$(TILE_VIEWS)/tmb_tile_$(corner).lib)

# The flow has no rule for its last database, which its finish stage writes
$(TILE_RESULTS)/$(VIEW_STAGE).odb: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc
	$(call layout_make,tmb_tile) $(if $(filter 6_final,$(VIEW_STAGE)),finish,$@)
	$(if $(filter 6_final,$(VIEW_STAGE)),$(call fix_gds_dates,tmb_tile))

$(TILE_VIEWS)/tmb_tile_%.lib: $(TILE_RESULTS)/$(VIEW_STAGE).odb
	$(call layout_run,tmb_tile,tile_views.tcl,views_$*,CORNERS=$* VIEW_STAGE=$(VIEW_STAGE) VIEW_DIR=$(TILE_VIEWS))

# The slow corner's session writes the LEF too. The empty recipe makes make read
# the LEF's own date, since a target without one counts as newer than anything.
$(TILE_LEF): $(TILE_VIEWS)/tmb_tile_slow.lib ;

tile-views: $(TILE_VIEW_FILES)

tile-clean-%:
	$(call layout_make,tmb_tile) clean_$*

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_RESULTS    := $(call layout_results,tmb_top)
TOP_PLACED_DEF := $(LAYOUT_ROOT)/tmb_top/tmb_top_gpl.def
TOP_PLACED_V   := $(LAYOUT_ROOT)/tmb_top/tmb_top_gpl.v
TOP_FINAL_DEF  := $(TOP_RESULTS)/6_final.def
TOP_FINAL_GDS  := $(TOP_RESULTS)/6_final.gds
TOP_FINAL_V    := $(TOP_RESULTS)/6_final.v
TOP_VIEW_FILES  = $(TILE_FINAL_GDS) $(TOP_FINAL_GDS) $(TOP_FINAL_V) $(TOP_FINAL_DEF)

$(TOP_RESULTS)/inputs.sha256: $(TILE_VIEW_FILES) $(TILE_FINAL_GDS) FORCE
	$(call content_stamp,$(TOP_NETLIST) $(TOP_SDC) flow/tmb_top/config.mk $(TOP_SCRIPTS) \
	  $(TILE_VIEW_FILES) $(TILE_FINAL_GDS),threads $(LAYOUT_THREADS) $(ROUTER_HOLD_ARGS))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_RESULTS)/inputs.sha256
	mkdir -p $(dir $@)
	$(call clear_stages,$(TOP_RESULTS))
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_RESULTS)/inputs.sha256
	mkdir -p $(dir $@)
	cp $(TOP_SDC) $@

.PHONY: top-floorplan top-gpl top-place top-place-report top-cts top-cts-report top-route top-final
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TILE_VIEW_FILES)
	$(call layout_make,tmb_top) floorplan
	$(call layout_def,tmb_top,2_floorplan,floorplan)

top-gpl: top-floorplan
	$(call layout_make,tmb_top) $(TOP_RESULTS)/3_3_place_gp.odb
	$(call layout_def,tmb_top,3_3_place_gp,gpl)
	$(call layout_run,tmb_top,place_checks.tcl,place_checks,CHECK_ODB=3_3_place_gp.odb CHECK_SDC=2_floorplan.sdc)

top-place: top-floorplan
	$(call layout_make,tmb_top) place
	$(call layout_def,tmb_top,3_place,place)

top-place-report: top-place
	$(call layout_run,tmb_top,place_report.tcl,place_report)

top-cts: top-place
	$(call layout_make,tmb_top) cts
	$(call layout_def,tmb_top,4_cts,cts)

top-cts-report: top-cts
	$(call layout_run,tmb_top,cts_report.tcl,cts_report)

top-route: top-cts
	$(call layout_make,tmb_top) route
	$(call layout_def,tmb_top,5_route,route)

top-final: top-route
	$(call layout_finish,tmb_top)
	$(call fix_gds_dates,tmb_top)

# One session a corner, from the routed top. The flow's finish stage merges the
# GDS again at every call, so the views go by the content of the routed top,
# not by its dates.
TOP_VIEWS          := $(LAYOUT_ROOT)/tmb_top/views
TOP_LEF            := $(TOP_VIEWS)/tmb_top.lef
TOP_ABSTRACT_FILES := $(TOP_LEF) $(foreach corner,slow typical fast,$(TOP_VIEWS)/tmb_top_$(corner).lib)

$(TOP_VIEWS)/inputs.sha256: FORCE
	$(call content_stamp,flow/scripts/top_views.tcl $(TOP_SDC) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
	  $(TILE_VIEW_FILES),threads $(LAYOUT_THREADS))

$(TOP_VIEWS)/tmb_top_%.lib: $(TOP_VIEWS)/inputs.sha256
	$(call layout_run,tmb_top,top_views.tcl,views_$*,CORNERS=$* VIEW_DIR=$(TOP_VIEWS))

$(TOP_LEF): $(TOP_VIEWS)/tmb_top_slow.lib ;

.PHONY: top-views
top-views: top-final $(TOP_ABSTRACT_FILES)

top-clean-%:
	$(call layout_make,tmb_top) clean_$*

# ----------------------------------------------------------------------------
# Floorplan and scan check of the placed levels
# ----------------------------------------------------------------------------
check_floorplan = CHECK_DEF=$(2) CHECK_CONFIG="flow/floorplan.mk flow/$(1)/config.mk" CHECK_LEFS="$(3)" \
  CHECK_CHAINS=$(LAYOUT_ROOT)/$(1)/scan_chains.txt CHECK_TILE_CHAINS=$(LAYOUT_ROOT)/tmb_tile/scan_chains.txt \
  openroad -exit -no_init scripts/check_floorplan.tcl

SRAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: check-floorplan-tile check-floorplan-top
check-floorplan-tile:
	$(call check_floorplan,tmb_tile,$(TILE_PLACED_DEF),$(SRAM_LEFS))

check-floorplan-top: check-floorplan-tile
	$(call check_floorplan,tmb_top,$(LAYOUT_ROOT)/tmb_top/tmb_top_place.def,$(SRAM_LEFS) $(TILE_LEF))

FLOORPLAN_CHECK = $(MAKE) check-floorplan-tile

# ----------------------------------------------------------------------------
# Pictures of the placed levels
# ----------------------------------------------------------------------------
layout_picture = PICTURE_DEF=$(2) PICTURE_PNG=$(LAYOUT_ROOT)/pictures/$(1).png PICTURE_LEFS="$(3)" \
  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/save_picture.tcl

.PHONY: pictures
pictures:
	mkdir -p $(LAYOUT_ROOT)/pictures
	$(call layout_picture,tmb_tile_place,$(LAYOUT_ROOT)/tmb_tile/tmb_tile_place.def,$(SRAM_LEFS))
	$(call layout_picture,tmb_top_place,$(LAYOUT_ROOT)/tmb_top/tmb_top_place.def,$(SRAM_LEFS) $(TILE_LEF))

# ----------------------------------------------------------------------------
# Constraints of each mode, written out against the routed levels
# ----------------------------------------------------------------------------
MODE_SDC_FILES = $(foreach level,tmb_tile tmb_top,$(foreach mode,func shift,$(LAYOUT_ROOT)/$(level)/sdc/$(level)_$(mode).sdc))

$(LAYOUT_ROOT)/%/sdc/inputs.sha256: FORCE
	$(call content_stamp,flow/scripts/mode_sdc.tcl constraints/$*_func.sdc constraints/$*_shift.sdc \
	  $(call layout_results,$*)/6_final.odb $(call layout_results,$*)/6_final.spef,slow)

$(LAYOUT_ROOT)/tmb_tile/sdc/tmb_tile_%.sdc: $(LAYOUT_ROOT)/tmb_tile/sdc/inputs.sha256
	$(call layout_run,tmb_tile,mode_sdc.tcl,sdc_$*,CORNERS=slow MODE_SDC=$(CURDIR)/constraints/tmb_tile_$*.sdc MODE_SDC_OUT=$@)

$(LAYOUT_ROOT)/tmb_top/sdc/tmb_top_%.sdc: $(LAYOUT_ROOT)/tmb_top/sdc/inputs.sha256
	$(call layout_run,tmb_top,mode_sdc.tcl,sdc_$*,CORNERS=slow MODE_SDC=$(CURDIR)/constraints/tmb_top_$*.sdc MODE_SDC_OUT=$@)

.PHONY: mode-sdcs
mode-sdcs: tile-final top-final $(MODE_SDC_FILES)
