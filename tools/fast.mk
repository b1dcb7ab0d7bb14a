# 1.2 GHZ GRADE (gatesyn, laypnr)
# A new layout of release 1.1's function at 833 ps, in release 1.1's outline
# and pins. Synthesis and the layout stages are the block's own scripts, with
# the core period passed to the constraints.
# Synthesis at high effort, with the gate order that gave the least area of
# four draws (r24).
FAST_SYNTH_OPTIONS := -effort high -seed 3
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_NETLIST := $(FAST_SYNTH_DIR)/$(TOP).v
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_RTL = $$(python3 -c 'import json; print(" ".join(f for f in json.load(open("$(FAST_DESIGN)"))["files"] if "/rtl/models/" not in f))')

.PHONY: fast-synth

# SYNTHESIS
$(FAST_SYNTH_DIR)/inputs.sha: $(FAST_DESIGN) FORCE
	$(call content_stamp,$(FAST_DESIGN) $(FAST_TREE)/rtl/*.sv $(SDC) tools/synth.tcl,$(GATESYN_VERSION) $(FLOW_HOME) $(FAST_PERIOD_PS) $(FAST_SYNTH_OPTIONS))

$(FAST_NETLIST): $(FAST_SYNTH_DIR)/inputs.sha
	CORE_PERIOD_PS=$(FAST_PERIOD_PS) SYNTH_OPTIONS="$(FAST_SYNTH_OPTIONS)" gatesyn tools/synth.tcl $(FAST_SYNTH_DIR) $(SDC) $(FAST_RTL) > $(FAST_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(FAST_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(FAST_SYNTH_DIR)/cell_count.txt

fast-synth: $(FAST_NETLIST)

# LAYOUT
# The block's stages, in the grade's folder, with the released outline, macros
# and pins as the floorplan's start.
FAST_START_DEF := $(ECO_DEF)
FAST_LEVEL_ENV := CORE_PERIOD_PS=$(FAST_PERIOD_PS) FLOW_SETTINGS=flow/settings_fast.tcl FLOOR_DEF=$(FAST_START_DEF)
FAST_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_FLOW_DIR) FLOW_NETLIST=$(FAST_NETLIST) \
    FLOORPLAN_STAGE=floorplan_released LEVEL_ENV="$(FAST_LEVEL_ENV)" LEVEL_FILES="flow/settings_fast.tcl $(FAST_START_DEF)"

.PHONY: fast-floorplan fast-place fast-cts fast-grt fast-route fast-eco
fast-floorplan: $(FAST_NETLIST) $(FAST_START_DEF)
	$(FAST_MAKE) floorplan
fast-place: $(FAST_NETLIST) $(FAST_START_DEF)
	$(FAST_MAKE) place
fast-cts: $(FAST_NETLIST) $(FAST_START_DEF)
	$(FAST_MAKE) cts
fast-grt: $(FAST_NETLIST) $(FAST_START_DEF)
	$(FAST_MAKE) $(FAST_FLOW_DIR)/7_grt.odb
fast-route: $(FAST_NETLIST) $(FAST_START_DEF)
	$(FAST_MAKE) route
fast-eco: $(FAST_NETLIST) $(FAST_START_DEF)
	$(FAST_MAKE) eco

# PATH CLASSES
# Worst slack and failing endpoints by path class at SS in the functional
# mode, on the synthesized netlist, a placed database or a routed one with its
# extraction (CLASS_DB, CLASS_SPEF).
CLASS_DB ?= $(FAST_FLOW_DIR)/5_place.odb
CLASS_SPEF ?=
CLASS_REPORT = $(basename $(CLASS_DB))_classes.rpt

.PHONY: fast-path-classes
fast-path-classes: $(CLASS_DB)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FAST_FLOW_DIR) FLOW_THREADS=4 FLOW_SDC=$(SDC) SDC_MODE=func FLOW_STAGE=report \
	    $(FAST_LEVEL_ENV) REPORT_SCRIPT=flow/path_classes.tcl REPORT_DB=$(CLASS_DB) REPORT_SPEF=$(CLASS_SPEF) \
	    REPORT_FILE=$(CLASS_REPORT) taskset -c 8-11 laypnr -threads 4 --no-guess -exit tools/laypnr_report.tcl \
	    > $(basename $(CLASS_REPORT)).log 2>&1 || { tail -n 20 $(basename $(CLASS_REPORT)).log; exit 1; }
	@cat $(CLASS_REPORT)

# ROUTED GRADE
FAST_CONFIG := signoff/$(FAST_NAME).toml
FAST_SIGNOFF_OUT := build/signoff-fast
FAST_DB := $(FAST_FLOW_DIR)/9_eco.odb
FAST_FINAL_NETLIST := $(FAST_FLOW_DIR)/final.v
FAST_CHAINS := $(FAST_FLOW_DIR)/scan_chains_tree.txt
FAST_CHECKS_DIR := $(FAST_DIR)/checks

.PHONY: fast-layout signoff-fast-checks fast-four-state fast-check-vectors ci-fast-function handoff-fast
fast-layout: $(FAST_NETLIST) $(FAST_START_DEF)
	$(FAST_MAKE) gds

# OWN CHECKS OF THE GRADE
# The same checks as the released levels, on the grade's final netlist and
# layout, with its settings for the net and clock reports.
signoff-fast-checks: fast-layout
	@status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FAST_FINAL_NETLIST) SCAN_CHAINS=$(FAST_CHAINS) \
	    SCAN_DIR=$(FAST_CHECKS_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory vt-share VT_LAYOUT=$(FAST_FINAL_NETLIST) || status=1; \
	for check in fast-four-state fast-check-vectors; do \
	    $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	for check in check-floorplan-final net-report clock-report scan-enable-report; do \
	    $(FAST_MAKE) $$check REPORTS_DIR=$(FAST_DIR)/reports || { echo "make signoff: $$check of the grade failed"; status=1; }; \
	done; \
	exit $$status

fast-four-state: $(FAST_DESIGN)
	@$(call run_four_state,$(FAST_TREE),$(FAST_CHECKS_DIR)/four_state); status=$$?; \
	    grep -h "^four_state:\|^ERROR\|error:" $(FAST_CHECKS_DIR)/four_state/sim.log | head -n 40; exit $$status

fast-check-vectors: $(FAST_DESIGN)
	$(call check_tree_vectors,$(FAST_TREE))
	@echo "the grade's vectors match its model"

# The grade's lock, design and bench, on its patched copy.
ci-fast-function: $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) -j 10 --only lock,design,bench --out build/signoff-fast-function

# HAND-OFF
FAST_BENCH = $$(python3 -c 'import json; d = json.load(open("$(FAST_DESIGN)")); print(" ".join(d["bench"]["files"]))')

handoff-fast: fast-layout $(FAST_DESIGN)
	$(FAST_MAKE) handoff-level VIEWS_DIR=$(FAST_DIR)/views HANDOFF_DIR=$(FAST_DIR)/handoff REPORTS_DIR=$(FAST_DIR)/reports \
	    SMALL_FRAME_DIR=$(FAST_CHECKS_DIR)/small_frame SMALL_FRAME_SOURCES="$(MODEL_FILES) $(FAST_RTL) $(FAST_BENCH)" \
	    SMALL_FRAME_ARGS=+cases=$(FAST_TREE)/tests/cases BENCH_PERIOD=$(FAST_PERIOD_NS)
