# ============================================================================
# tools.mk : tool commands for synthesis, simulation and equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and threads
# ----------------------------------------------------------------------------

SYNTH := gatesyn
SIM   := poppy
EQUIV := eqcheck

# The layout flow runs on laypnr in place of OpenROAD, with the same commands
LAYOUT_EXE := /usr/local/bin/laypnr

SYNTH_THREADS := 4
EQUIV_THREADS := 8
EQUIV_WALL_S  := 2400

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

lib_set = $(foreach vt,$(1), \
            $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
            $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
            $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
            $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
            $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# SLVT is left to layout repair, which must keep it under 28% of the cells
SYNTH_VTS  := RVT LVT
SYNTH_LIBS := $(call lib_set,$(SYNTH_VTS))
SRAM_LIBS  := $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram_256x128.lib

# Layout repair may take any Vt, so equivalence reads all three
EQUIV_LIBS := $(call lib_set,RVT LVT SLVT)

SYNTH_DONT_USE   := DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_CLOCK_GATE := ICGx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR    := build/synth
TILE_NETLIST := $(SYNTH_DIR)/tmb_tile/tmb_tile.v
TOP_NETLIST  := $(SYNTH_DIR)/tmb_top/tmb_top.v

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Stamp of the inputs' content, rewritten only when it changes, so that a new date alone redoes nothing
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# run_synthesis: level, black boxes, libraries, and the design's name where it
# is not the level's (a patched copy of the level)
define run_synthesis
	rm -rf $(SYNTH_DIR)/$(or $(4),$(1))/stages $(SYNTH_DIR)/$(or $(4),$(1))/hints
	SYNTH_TOP=$(1) SYNTH_OUT=$(SYNTH_DIR)/$(or $(4),$(1)) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(call design_files,$(or $(4),$(1)))" SYNTH_BLACKBOX="$(2)" SYNTH_LIBS="$(3)" \
	SYNTH_SDC=constraints/$(1)_func.sdc SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/$(or $(4),$(1))/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/$(or $(4),$(1))/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(SYNTH_DIR)/$(or $(4),$(1))/synth.log || true
endef

# level, and the design's name where it is not the level's
SYNTH_INPUTS = designs/$(or $(2),$(1)).json $(call design_files,$(or $(2),$(1))) constraints/$(1)_func.sdc tools/synth.tcl

$(SYNTH_DIR)/tmb_tile/inputs.sha256: FORCE
	$(call content_stamp,$(call SYNTH_INPUTS,tmb_tile),$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE))

$(SYNTH_DIR)/tmb_top/inputs.sha256: FORCE
	$(call content_stamp,$(call SYNTH_INPUTS,tmb_top),$(SYNTH_LIBS) $(SRAM_LIBS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE))

$(TILE_NETLIST): $(SYNTH_DIR)/tmb_tile/inputs.sha256
	$(call run_synthesis,tmb_tile,,$(SYNTH_LIBS))

# The tile is a black box here: it is hardened apart and joins the top as a macro
$(TOP_NETLIST): $(SYNTH_DIR)/tmb_top/inputs.sha256
	$(call run_synthesis,tmb_top,tmb_tile,$(SYNTH_LIBS) $(SRAM_LIBS))

# ----------------------------------------------------------------------------
# Equivalence of a tile netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one folder below. Scan outputs come off both sides, because the RTL ties them low.
EQUIV_DIR       = $(abspath $(shell readlink -f build))/equiv
EQUIV_CONSTANTS := {scan_en: 0, test_mode: 0}

# run_equivalence: level, netlist, name of the check
define run_equivalence
	rm -rf $(EQUIV_DIR)/$(3) && mkdir -p $(EQUIV_DIR)/$(3)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/$(3)/in/findings.txt -o $(EQUIV_DIR)/$(3)/in/ref.v \
	  $(call design_files,$(1)) > $(EQUIV_DIR)/$(3)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(3)/ref.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(2) > $(EQUIV_DIR)/$(3)/in/net.v
	cp -r $(SYNTH_DIR)/$(1)/stages $(SYNTH_DIR)/$(1)/hints $(EQUIV_DIR)/$(3)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: $(EQUIV_CONSTANTS)"; \
	  echo "hints: ['in/hints', 'in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	} > $(EQUIV_DIR)/$(3)/job.yaml
	cd $(EQUIV_DIR)/$(3) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; echo "equivalence $(3): exit $$status"; test $$status -eq 0
endef

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_DIR := build/sim

# One run of a unit testbench, which tests/units/run_benches.sh takes from the environment
export UNIT_SIM := tools/unit_sim.sh

# Cell models for the clock gates that the RTL instantiates, read as a library
CELL_MODELS := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench_top   = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' designs/$(1).json)
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json)
bench_runs  = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$(1).json

# run_simulation: level, extra models. Every run of the level's bench, in four states, must end on BENCH PASS.
define run_simulation
	@rm -rf $(SIM_DIR)/$(1) && mkdir -p $(SIM_DIR)/$(1)
	@$(call bench_runs,$(1)) | { failed=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(SIM) sim --threads 4 --seed 1 --top $(call bench_top,$(1)) \
	    $(call design_files,$(1)) $(2) $(CELL_MODELS) $(call bench_files,$(1)) $$args +period_ns=$(3) \
	    > $(SIM_DIR)/$(1)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(SIM_DIR)/$(1)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "PASS $(1) $$name"; else echo "FAIL $(1) $$name (exit $$status)"; failed=1; fi; \
	done; exit $$failed; }
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Tools present
# ----------------------------------------------------------------------------

.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(SIM) $(EQUIV) $(LAYOUT_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH) --version | head -1
	@$(LAYOUT_EXE) -version | head -1
	@$(SIM) --version | head -1
	@$(EQUIV) --version | head -1

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# own_sim: bench tops, file list, plusargs. Netlists run in four states,
# from unknown, without cell delays.
own_sim = $(SIM) sim --threads 4 --seed 1 -nospecify $(foreach top,$(1),--top $(top)) -f $(2) $(3)

# Flat timing, power and the layout reports are OpenROAD Tcl, which the layout tool runs
TIMING_RUN := $(LAYOUT_EXE) -exit -no_init

# The router's own settings and options, which the top's layout scripts take
# by these names
ROUTER_GRT_TCL   := $(CURDIR)/tools/router_grt.tcl
ROUTER_HOLD_ARGS := -hold_missed_only
