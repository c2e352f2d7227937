# ============================================================================
# Makefile : model, synthesis, layout, views, CI and sign-off
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk

TILE_SDC := constraints/tmb_tile_flow.sdc
TOP_SDC  := constraints/tmb_top_flow.sdc

-include flow/flow.mk
-include flow/floorplan.mk

SIGNOFF_THREADS := 8

.PHONY: help model vectors synth-tile synth-top synth equiv-tile-synth equiv-tile sim-tile sim-top
.PHONY: views bumps ci ci-top ci-tile ci-tile-bench ci-layout ci-early signoff signoff-tile signoff-top

help:
	@echo "model vectors synth-tile synth-top equiv-tile-synth equiv-tile sim-tile sim-top"
	@echo "tile-floorplan tile-gpl tile-place tile-cts tile-route tile-final (and top-*)"
	@echo "views ci signoff"

# ----------------------------------------------------------------------------
# Reference model and bench vectors
# ----------------------------------------------------------------------------

model:
	python3 model/test_model.py

vectors:
	python3 model/gen_vectors.py tests/cases

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth-tile: $(TILE_NETLIST)

synth-top: $(TOP_NETLIST)

synth: synth-tile synth-top

# ----------------------------------------------------------------------------
# Equivalence of the tile with its RTL
# ----------------------------------------------------------------------------

equiv-tile-synth: $(TILE_NETLIST)
	$(call run_equivalence,tmb_tile,$(TILE_NETLIST),tmb_tile_synth)

equiv-tile: tile-gpl
	$(call run_equivalence,tmb_tile,$(TILE_PLACED_V),tmb_tile_placed)

# ----------------------------------------------------------------------------
# Testbenches in the four-state simulator
# ----------------------------------------------------------------------------

SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

sim-tile:
	$(call run_simulation,tmb_tile,,1.111)

sim-top:
	$(call run_simulation,tmb_top,$(SRAM_MODELS),1.111)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR := build/views
MODE_SDCS := $(foreach level,tmb_tile tmb_top,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc))

# Each level's GDS, netlist and SPEF, the tile's LEF and Liberty for the top, the top's for the chip
views: tile-final tile-views top-final top-views
	@test -n "$(TOP_ABSTRACT_FILES)" || { echo "views: the layout names no LEF or Liberty of the top"; exit 1; }
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/sdc
	cp $(TILE_FINAL_GDS) $(VIEWS_DIR)/tmb_tile.gds
	cp $(TILE_FINAL_V) $(VIEWS_DIR)/tmb_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(VIEWS_DIR)/tmb_tile.spef
	cp $(TILE_VIEW_FILES) $(VIEWS_DIR)/
	cp $(TOP_FINAL_GDS) $(VIEWS_DIR)/tmb_top.gds
	cp $(TOP_FINAL_V) $(VIEWS_DIR)/tmb_top.v
	cp $(TOP_RESULTS)/6_final.spef $(VIEWS_DIR)/tmb_top.spef
	cp $(TOP_ABSTRACT_FILES) $(VIEWS_DIR)/
	cp $(MODE_SDCS) $(VIEWS_DIR)/sdc/
	ls -l $(VIEWS_DIR) $(VIEWS_DIR)/sdc

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

CI_DIR := build/ci

# The top's bench and mutants take about 16 minutes on 8 cores, so they run beside the tile's checks, layout
# and early sign-off, which get the other 7
ci: check-tools
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-top > $(CI_DIR)/ci-top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory ci-tile SIGNOFF_THREADS=7 LAYOUT_THREADS=7; tile=$$?; \
	wait $$top; top=$$?; cat $(CI_DIR)/ci-top.log; \
	echo "ci: tile branch exit $$tile, top branch exit $$top"; \
	test $$tile -eq 0 -a $$top -eq 0
	@echo "ci: 2 passed, 0 failed"

ci-top:
	signoff run signoff/tmb_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out $(CI_DIR)/tmb_top_bench

ci-tile: ci-tile-bench ci-layout ci-early

ci-tile-bench:
	signoff run signoff/tmb_tile.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out $(CI_DIR)/tmb_tile_bench

ci-layout: tile-gpl
	$(call run_equivalence,tmb_tile,$(TILE_PLACED_V),tmb_tile_placed)
	@test -n "$(FLOORPLAN_CHECK)" || { echo "ci: no floorplan check is defined"; exit 1; }
	$(FLOORPLAN_CHECK)

ci-early: tile-gpl $(TOP_NETLIST)
	signoff run signoff/tmb_tile.toml -j $(SIGNOFF_THREADS) --early $(TILE_PLACED_DEF) --out $(CI_DIR)/tmb_tile_early
	signoff run signoff/tmb_top.toml -j $(SIGNOFF_THREADS) --early $(TOP_NETLIST) --out $(CI_DIR)/tmb_top_early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The top's supply sources, one point every 4 um along the M9 strap under each bump's pad
bumps:
	python3 signoff/bump_sources.py --die $(TOP_WIDTH) $(TOP_HEIGHT) --core-margin $(TOP_CORE_MARGIN) \
	  --origin $(BUMP_X0) $(BUMP_Y0) --pitch $(BUMP_PITCH) --strap-offset $(BUMP_STRAP_OFFSET) \
	  --output signoff/tmb_top_bumps.toml

signoff: signoff-tile signoff-top

signoff-tile: tile-final tile-views
	signoff run signoff/tmb_tile.toml -j $(SIGNOFF_THREADS)

signoff-top: signoff-tile top-final bumps
	signoff run signoff/tmb_top.toml -j $(SIGNOFF_THREADS)
