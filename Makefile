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
.PHONY: views bumps ci ci-top ci-tile ci-units ci-tile-bench ci-layout ci-early ci-bumps signoff signoff-tile signoff-top

help:
	@echo "model vectors synth-tile synth-top equiv-tile-synth equiv-tile sim-tile sim-top"
	@echo "tile-floorplan tile-gpl tile-place tile-cts tile-route tile-final (and top-*)"
	@echo "views ci signoff units proofs"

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
# Unit benches and the formal proof of a mutant that no bench can catch
# ----------------------------------------------------------------------------
.PHONY: units proofs
units:
	tests/units/run_benches.sh build/units

proofs:
	tests/formal/run_proofs.sh

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR := build/views
MODE_SDCS := $(foreach level,tmb_tile tmb_top,$(foreach mode,func shift,constraints/$(level)_$(mode).sdc))
VIEW_REPORTS = $(SIGNOFF_OUT)/tmb_tile/report.json $(SIGNOFF_OUT)/tmb_top/report.json

# Each level's GDS, netlist and SPEF, the tile's LEF and Liberty for the top, the top's for the chip, the pin order
# and the power reports. The power reports need a full sign-off and the own power check, which run here when
# the sign-off reports are missing or were run on other GDS, or the power reports are older than them. The constraints go as written, which read the sign-off's
# procedures, and as resolved against the routed levels.
.PHONY: views views-inputs
views-inputs: tile-final tile-views top-final top-views $(MODE_SDC_FILES)
	@python3 scripts/views_power.py current --report $(SIGNOFF_OUT)/tmb_tile/report.json --gds $(TILE_FINAL_GDS) || \
	  $(MAKE) --no-print-directory signoff-tile
	@python3 scripts/views_power.py current --report $(SIGNOFF_OUT)/tmb_top/report.json --gds $(TOP_FINAL_GDS) || \
	  $(MAKE) --no-print-directory signoff-top
	@for window in $(POWER_WINDOWS); do \
	  test $(POWER_DIR)/$$window.rpt -nt $(SIGNOFF_OUT)/tmb_top/report.json || { $(MAKE) --no-print-directory own-power; break; }; \
	done

views: views-inputs
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/sdc
	cp $(TILE_FINAL_GDS) $(VIEWS_DIR)/tmb_tile.gds
	cp $(TILE_FINAL_V) $(VIEWS_DIR)/tmb_tile.v
	cp $(TILE_VIEW_FILES) $(VIEWS_DIR)/
	cp $(TOP_FINAL_GDS) $(VIEWS_DIR)/tmb_top.gds
	cp $(TOP_FINAL_V) $(VIEWS_DIR)/tmb_top.v
	cp $(TOP_ABSTRACT_FILES) $(VIEWS_DIR)/
	@# The kit's extraction rules hold one process corner, so both corners carry the same extraction
	for corner in slow fast; do \
	  cp $(TILE_RESULTS)/6_final.spef $(VIEWS_DIR)/tmb_tile_$$corner.spef && \
	  cp $(TOP_RESULTS)/6_final.spef $(VIEWS_DIR)/tmb_top_$$corner.spef || exit 1; \
	done
	cp $(MODE_SDCS) $(VIEWS_DIR)/sdc/
	mkdir -p $(VIEWS_DIR)/sdc/written && cp $(MODE_SDC_FILES) $(VIEWS_DIR)/sdc/written/
	python3 scripts/pin_order.py --level tmb_tile --def $(TILE_FINAL_DEF) --doc doc/interface.rst \
	  --table $(VIEWS_DIR)/tmb_tile_pins.csv
	python3 scripts/pin_order.py --level tmb_top --def $(TOP_FINAL_DEF) --doc doc/interface.rst \
	  --table $(VIEWS_DIR)/tmb_top_pins.csv
	python3 scripts/views_power.py write --reports $(VIEW_REPORTS) --gds $(TILE_FINAL_GDS) $(TOP_FINAL_GDS) \
	  --power $(POWER_DIR) --out $(VIEWS_DIR)/power
	python3 scripts/views_manifest.py --views $(VIEWS_DIR)
	cat $(VIEWS_DIR)/MANIFEST.txt

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

CI_DIR := build/ci

# The top's bench, coverage and mutants are the longest branch, so it takes two thirds of the threads
CI_TOP_THREADS  := 10
CI_TILE_THREADS := 5

ci: check-tools
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-top > $(CI_DIR)/ci-top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory ci-tile SIGNOFF_THREADS=$(CI_TILE_THREADS) LAYOUT_THREADS=$(CI_TILE_THREADS); tile=$$?; \
	wait $$top; top=$$?; cat $(CI_DIR)/ci-top.log; \
	echo "ci: tile branch exit $$tile, top branch exit $$top"; \
	test $$tile -eq 0 -a $$top -eq 0
	@echo "ci: 2 passed, 0 failed"

ci-top:
	signoff run signoff/tmb_top.toml -j $(CI_TOP_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/tmb_top_bench

ci-tile: ci-units ci-tile-bench ci-layout ci-early ci-bumps

# Control units' own benches, the crossing from random start states
ci-units:
	tests/units/run_benches.sh $(CI_DIR)/units

ci-tile-bench:
	signoff run signoff/tmb_tile.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/tmb_tile_bench

ci-layout: tile-gpl
	$(call run_equivalence,tmb_tile,$(TILE_PLACED_V),tmb_tile_placed)
	@test -n "$(FLOORPLAN_CHECK)" || { echo "ci: no floorplan check is defined"; exit 1; }
	$(FLOORPLAN_CHECK)
	tests/views/pin_order_swap.sh $(TILE_PLACED_DEF)

# The committed bump points must follow the outline in the floorplan settings
ci-bumps: bumps
	git diff --exit-code signoff/tmb_top_bumps.toml

ci-early: tile-gpl $(TOP_NETLIST)
	signoff run signoff/tmb_tile.toml -j $(SIGNOFF_THREADS) --early $(TILE_PLACED_DEF) --out $(CI_DIR)/tmb_tile_early
	signoff run signoff/tmb_top.toml -j $(SIGNOFF_THREADS) --early $(TOP_NETLIST) --out $(CI_DIR)/tmb_top_early

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Netlist checks read the flow's final netlists. Timing, power and the layout
# reports read the sign-off's own copy of each layout and its extracted
# parasitics, which are written by a full sign-off run.
OWN_DIR      := build/own_checks
SIGNOFF_OUT  := build/signoff
OWN_TILE_V   ?= $(TILE_FINAL_V)
OWN_TOP      ?= tmb_top
OWN_TOP_V    ?= $(TOP_FINAL_V)
OWN_CORNERS  := SS FF
OWN_LEVELS   := tmb_tile tmb_top
OWN_TIMEOUT  ?= 3600

signoff_name    = $(if $(filter tmb_top,$(1)),$(OWN_TOP),$(1))
signoff_netlist = $(SIGNOFF_OUT)/$(call signoff_name,$(1))/layout/final.v
signoff_def     = $(SIGNOFF_OUT)/$(call signoff_name,$(1))/layout/final.def
signoff_spef    = $(SIGNOFF_OUT)/$(call signoff_name,$(1))/parasitics/$(2).spef

KIT_DIR := $(FLOW_HOME)/platforms/asap7
kit_libs = $(foreach vt,RVT LVT SLVT, \
             $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
             $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) $(SRAM_LIBS)
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
view_corner = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))

# own_session: name of the verdict, log, command. The session's own verdict
# line is shown, and a session that ends without one fails.
define own_session
	@mkdir -p $(dir $(2))
	@timeout $(OWN_TIMEOUT) env $(3) > $(2) 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$(1): FAIL, timed out after $(OWN_TIMEOUT) s (see $(2))"; exit 1; fi; \
	  verdict=$$(grep -E '^$(1): ' $(2) | tail -1); \
	  if [ -z "$$verdict" ]; then echo "$(1): FAIL, the session ended without a verdict (exit $$status, see $(2))"; exit 1; fi; \
	  echo "$$verdict"; test $$status -eq 0
endef

.PHONY: own-checks own-scan-shift own-xcheck own-xcheck-rtl own-xcheck-netlist own-flat-timing own-slvt own-power
.PHONY: own-power-windows own-scan-chains own-layout-report own-memory own-worst-paths own-lockup-timing own-pin-order

own-checks: own-scan-shift own-xcheck own-memory own-flat-timing own-slvt own-power own-scan-chains own-layout-report \
  own-worst-paths own-lockup-timing own-pin-order

# Pin order of the top that the sign-off read, against the interface's tables
own-pin-order:
	@mkdir -p $(OWN_DIR)
	python3 scripts/pin_order.py --level tmb_top --def $(call signoff_def,$(OWN_TOP)) --doc doc/interface.rst \
	  --table $(OWN_DIR)/tmb_top_pins.csv

# Cell models in four states: the kit's RVT models, a copy for each other Vt,
# and empty physical cells, which a flow netlist may still hold
CELL_MODEL_DIR    := $(KIT_DIR)/verilog/stdcell
CELL_MODEL_KIT    := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v))
CELL_MODEL_FILES  := $(CELL_MODEL_KIT) $(OWN_DIR)/models/cells_L.v $(OWN_DIR)/models/cells_SL.v $(OWN_DIR)/models/physical.v

$(OWN_DIR)/models/cells_%.v: $(CELL_MODEL_KIT)
	@mkdir -p $(@D)
	cat $(CELL_MODEL_KIT) | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

$(OWN_DIR)/models/physical.v:
	@mkdir -p $(@D)
	for vt in R L SL; do for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do \
	  echo "module $${cell}_ASAP7_75t_$$vt; endmodule"; done; done > $@

SRAM_MODEL_FILES := tb/models/tmb_sram_stats_pkg.sv $(SRAM_MODELS)

# Scan shift through every chain, of the tile alone and of the top with its tiles
SCAN_BENCH = tests/scan/tmb_scan_flush.sv tests/scan/$(1)_scan_tb.sv

own-scan-shift: $(CELL_MODEL_FILES)
	@for level in $(OWN_LEVELS); do \
	  python3 scripts/scan_shift.py prepare --level $$level --tile $(OWN_TILE_V) --top $(OWN_TOP_V) \
	    --out $(OWN_DIR)/scan_$$level --models $(CELL_MODEL_FILES) $$([ $$level = tmb_top ] && echo $(SRAM_MODEL_FILES)) \
	    --bench tests/scan/tmb_scan_flush.sv tests/scan/$${level}_scan_tb.sv || exit 1; \
	  timeout $(OWN_TIMEOUT) $(call own_sim,$${level}_scan_tb,$(OWN_DIR)/scan_$$level/files.f) > $(OWN_DIR)/scan_$$level/sim.log 2>&1; \
	  python3 scripts/scan_shift.py judge --level $$level --tile $(OWN_TILE_V) --top $(OWN_TOP_V) \
	    --log $(OWN_DIR)/scan_$$level/sim.log --status $$? || exit 1; \
	done

# Four-state run of the top from reset: on the RTL, then on the final netlists
XCHECK_BENCH := tb/tmb_apb_master.sv tests/xcheck/tmb_top_xcheck_tb.sv

own-xcheck: own-xcheck-rtl own-xcheck-netlist

own-xcheck-rtl:
	@mkdir -p $(OWN_DIR)/xcheck
	@python3 scripts/xcheck.py prepare --name "four-state tmb_top RTL" --list $(OWN_DIR)/xcheck/rtl.f \
	  --files $(call design_files,$(OWN_TOP)) $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SRAM_MODEL_FILES) $(XCHECK_BENCH)
	@timeout $(OWN_TIMEOUT) $(call own_sim,tmb_top_xcheck_tb,$(OWN_DIR)/xcheck/rtl.f) > $(OWN_DIR)/xcheck/rtl.log 2>&1; \
	  python3 scripts/xcheck.py judge --name "four-state tmb_top RTL" --log $(OWN_DIR)/xcheck/rtl.log --status $$?

own-xcheck-netlist: $(CELL_MODEL_FILES)
	@mkdir -p $(OWN_DIR)/xcheck
	@python3 scripts/xcheck.py prepare --name "four-state tmb_top netlist" --list $(OWN_DIR)/xcheck/netlist.f \
	  --files $(CELL_MODEL_FILES) $(OWN_TILE_V) $(OWN_TOP_V) $(SRAM_MODEL_FILES) $(XCHECK_BENCH)
	@timeout $(OWN_TIMEOUT) $(call own_sim,tmb_top_xcheck_tb,$(OWN_DIR)/xcheck/netlist.f) > $(OWN_DIR)/xcheck/netlist.log 2>&1; \
	  python3 scripts/xcheck.py judge --name "four-state tmb_top netlist" --log $(OWN_DIR)/xcheck/netlist.log --status $$?

# BIST and SRAM selects on both final netlists together, the tiles included
MEMORY_DIR  := $(OWN_DIR)/memory
MEMORY_RUNS := bist enables
MEMORY_ARGS ?=

own-memory: $(CELL_MODEL_FILES)
	@mkdir -p $(MEMORY_DIR)
	@python3 scripts/xcheck.py prepare --name "memory selects and BIST" --list $(MEMORY_DIR)/netlist.f \
	  --files rtl/tmb_pkg.sv $(CELL_MODEL_FILES) $(OWN_TILE_V) $(OWN_TOP_V) $(SRAM_MODEL_FILES) \
	    $(filter-out tb/models/%,$(call bench_files,$(OWN_TOP)))
	@logs=""; for run in $(MEMORY_RUNS); do \
	  timeout $(OWN_TIMEOUT) $(call own_sim,tmb_top_tb,$(MEMORY_DIR)/netlist.f,+test=$$run +period_ns=1.111 $(MEMORY_ARGS)) \
	    > $(MEMORY_DIR)/$$run.log 2>&1; logs="$$logs $$run=$(MEMORY_DIR)/$$run.log=$$?"; \
	done; python3 scripts/memory_runs.py --logs $$logs

# Both routed levels timed flat, one session a corner
own-flat-timing: $(foreach corner,$(OWN_CORNERS),own-flat-timing-$(corner))

own-flat-timing-%:
	$(call own_session,flat timing $*,$(OWN_DIR)/flat_timing/$*.log, \
	  FLAT_CORNER=$* FLAT_LIBS="$(call kit_libs,$*)" FLAT_SDC=constraints/tmb_top_func.sdc \
	  FLAT_TILE_V=$(call signoff_netlist,tmb_tile) FLAT_TOP_V=$(call signoff_netlist,$(OWN_TOP)) \
	  FLAT_TILE_SPEF=$(call signoff_spef,tmb_tile,$*) FLAT_TOP_SPEF=$(call signoff_spef,$(OWN_TOP),$*) \
	  FLAT_REPORT=$(OWN_DIR)/flat_timing/$*.rpt $(TIMING_RUN) scripts/flat_timing.tcl)

own-slvt:
	@python3 scripts/slvt_share.py --tile $(OWN_TILE_V) --top $(OWN_TOP_V)

own-scan-chains:
	@mkdir -p $(OWN_DIR)
	@python3 scripts/scan_chain_lengths.py --tile $(OWN_TILE_V) --top $(OWN_TOP_V) --report $(OWN_DIR)/scan_chains.txt

# Utilization, clock skew and insertion delay of each level at each corner, reported only
own-layout-report: $(foreach level,$(OWN_LEVELS),$(foreach corner,$(OWN_CORNERS),own-layout-report-$(level)-$(corner)))

own-layout-report-tmb_tile-%:
	$(call own_session,layout report tmb_tile $*,$(OWN_DIR)/layout/tmb_tile_$*.log, \
	  REPORT_LEVEL=tmb_tile REPORT_CORNER=$* REPORT_LEFS="$(KIT_LEFS) $(SRAM_LEFS)" REPORT_LIBS="$(call kit_libs,$*)" \
	  REPORT_DEF=$(call signoff_def,tmb_tile) REPORT_SPEF=$(call signoff_spef,tmb_tile,$*) \
	  REPORT_SDC=constraints/tmb_tile_func.sdc REPORT_FILE=$(OWN_DIR)/layout/tmb_tile_$*.rpt \
	  $(TIMING_RUN) scripts/layout_report.tcl)

own-layout-report-tmb_top-%:
	$(call own_session,layout report tmb_top $*,$(OWN_DIR)/layout/tmb_top_$*.log, \
	  REPORT_LEVEL=tmb_top REPORT_CORNER=$* REPORT_LEFS="$(KIT_LEFS) $(SRAM_LEFS) $(TILE_LEF)" \
	  REPORT_LIBS="$(call kit_libs,$*) $(TILE_VIEWS)/tmb_tile_$(call view_corner,$*).lib" \
	  REPORT_DEF=$(call signoff_def,$(OWN_TOP)) REPORT_SPEF=$(call signoff_spef,$(OWN_TOP),$*) \
	  REPORT_SDC=constraints/tmb_top_func.sdc REPORT_FILE=$(OWN_DIR)/layout/tmb_top_$*.rpt \
	  $(TIMING_RUN) scripts/layout_report.tcl)

# Ten worst setup and hold paths of each level, mode and corner, for the run
# record, from the sign-off's layout and parasitics. Reported only.
WORST_CORNERS := SS TT FF
WORST_MODES   := func shift
worst_libs     = $(call kit_libs,$(2))$(if $(filter tmb_top,$(1)), $(TILE_VIEWS)/tmb_tile_$(call view_corner,$(2)).lib)
worst_lefs     = $(KIT_LEFS) $(SRAM_LEFS)$(if $(filter tmb_top,$(1)), $(TILE_LEF))

own-worst-paths: $(foreach level,$(OWN_LEVELS),$(foreach mode,$(WORST_MODES),$(foreach corner,$(WORST_CORNERS),own-worst-paths-$(level)-$(mode)-$(corner))))

own-worst-paths-%:
	$(eval level := $(word 1,$(subst -, ,$*)))
	$(eval mode := $(word 2,$(subst -, ,$*)))
	$(eval corner := $(word 3,$(subst -, ,$*)))
	$(call own_session,worst paths $(level) $(mode) $(corner),$(OWN_DIR)/worst_paths/$*.log, \
	  REPORT_LEVEL=$(level) REPORT_MODE=$(mode) REPORT_CORNER=$(corner) \
	  REPORT_LEFS="$(call worst_lefs,$(level))" REPORT_LIBS="$(call worst_libs,$(level),$(corner))" \
	  REPORT_DEF=$(call signoff_def,$(level)) REPORT_SPEF=$(call signoff_spef,$(level),$(corner)) \
	  REPORT_SDC=constraints/$(level)_$(mode).sdc REPORT_FILE=$(OWN_DIR)/worst_paths/$*.rpt \
	  $(TIMING_RUN) scripts/worst_paths.tcl)

# Scan chains from core_clk to apb_pclk flops in shift, with the crossing timed
own-lockup-timing: $(foreach corner,$(OWN_CORNERS),own-lockup-timing-$(corner))

own-lockup-timing-%:
	$(call own_session,lockup timing $*,$(OWN_DIR)/lockup_timing/$*.log, \
	  REPORT_CORNER=$* REPORT_LEFS="$(call worst_lefs,tmb_top)" REPORT_LIBS="$(call worst_libs,tmb_top,$*)" \
	  REPORT_DEF=$(call signoff_def,$(OWN_TOP)) REPORT_SPEF=$(call signoff_spef,$(OWN_TOP),$*) \
	  REPORT_SDC=constraints/tmb_top_shift.sdc REPORT_FILE=$(OWN_DIR)/lockup_timing/$*.rpt \
	  $(TIMING_RUN) scripts/lockup_timing.tcl)

# Idle and two-tile power against full load. The windows' times come from RTL
# runs of the top's bench, and a sample of each is dumped from the routed
# netlists and measured at the typical corner. The dump holds nets, and the
# power tool reads activity by pin, so each net's code is given to its pins.
POWER_DIR        := $(OWN_DIR)/power
OWN_POWER_CYCLES ?= 256
POWER_WINDOWS    := idle partial load

own-power: $(foreach window,$(POWER_WINDOWS),own-power-$(window))
	@python3 scripts/power_windows.py judge --out $(POWER_DIR)

own-power-windows:
	@mkdir -p $(POWER_DIR)
	@python3 scripts/xcheck.py prepare --name "idle and partial power" --list $(POWER_DIR)/rtl.f \
	  --files $(call design_files,$(OWN_TOP)) $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    $(SRAM_MODEL_FILES) $(call bench_files,$(OWN_TOP))
	@for run in workload idle_two_tiles; do \
	  timeout $(OWN_TIMEOUT) $(call own_sim,tmb_top_tb,$(POWER_DIR)/rtl.f,+test=$$run +period_ns=1.111) > $(POWER_DIR)/rtl_$$run.log 2>&1 || \
	    { echo "idle and partial power: FAIL, the RTL run $$run exits $$? (see $(POWER_DIR)/rtl_$$run.log)"; exit 1; }; \
	done
	@python3 scripts/power_windows.py windows --out $(POWER_DIR) --cycles $(OWN_POWER_CYCLES) \
	  --logs $(POWER_DIR)/rtl_workload.log $(POWER_DIR)/rtl_idle_two_tiles.log
	@python3 scripts/xcheck.py prepare --name "idle and partial power" --list $(POWER_DIR)/netlist.f \
	  --files rtl/tmb_pkg.sv $(CELL_MODEL_FILES) $(call signoff_netlist,tmb_tile) $(call signoff_netlist,$(OWN_TOP)) \
	    $(SRAM_MODEL_FILES) $(filter-out tb/models/%,$(call bench_files,$(OWN_TOP))) tests/power/tmb_power_dump.sv

own-power-%: own-power-windows $(CELL_MODEL_FILES)
	@timeout $(OWN_TIMEOUT) $(call own_sim,tmb_top_tb tmb_power_dump,$(POWER_DIR)/netlist.f,$$(cat $(POWER_DIR)/$*.args)) > $(POWER_DIR)/$*.sim.log 2>&1; \
	  status=$$?; grep -q '^DUMP window' $(POWER_DIR)/$*.sim.log && [ -s $(POWER_DIR)/$*.vcd ] || \
	  { echo "power $*: FAIL, the netlist run wrote no dump (exit $$status, see $(POWER_DIR)/$*.sim.log)"; exit 1; }
	@python3 scripts/vcd_pins.py --vcd $(POWER_DIR)/$*.vcd --out $(POWER_DIR)/$*.pins.vcd --scope tmb_top_tb.dut \
	  --tile $(call signoff_netlist,tmb_tile) --top $(call signoff_netlist,$(OWN_TOP))
	$(call own_session,power $*,$(POWER_DIR)/$*.log, \
	  POWER_WINDOW=$* POWER_LIBS="$(call kit_libs,TT)" POWER_SDC=constraints/tmb_top_func.sdc \
	  POWER_TILE_V=$(call signoff_netlist,tmb_tile) POWER_TOP_V=$(call signoff_netlist,$(OWN_TOP)) \
	  POWER_TILE_SPEF=$(call signoff_spef,tmb_tile,TT) POWER_TOP_SPEF=$(call signoff_spef,$(OWN_TOP),TT) \
	  POWER_VCD=$(POWER_DIR)/$*.pins.vcd POWER_SCOPE=tmb_top_tb/dut POWER_REPORT=$(POWER_DIR)/$*.rpt \
	  $(TIMING_RUN) scripts/power_window.tcl)
	@grep -E '^power $*: ' $(POWER_DIR)/$*.log | tail -1 > $(POWER_DIR)/$*.power

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The top's supply sources, one point every 4 um along each M9 strap under a bump's pad
bumps:
	python3 signoff/bump_sources.py --die $(TOP_WIDTH) $(TOP_HEIGHT) --core-margin $(TOP_CORE_MARGIN) \
	  --origin $(BUMP_X0) $(BUMP_Y0) --pitch $(BUMP_PITCH) --mesh-pitch $(MESH_PITCH) --strap-offset $(BUMP_STRAP_OFFSET) \
	  --output signoff/tmb_top_bumps.toml

# Both levels, then the own checks on the routed pair
signoff: signoff-tile signoff-top
	$(MAKE) -k own-checks

# SIGNOFF_FLAGS=--record writes the figures of a full run to runs/signoff.csv
signoff-tile: tile-final tile-views
	signoff run signoff/tmb_tile.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top: signoff-tile top-final bumps
	signoff run signoff/tmb_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
