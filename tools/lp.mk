# LOW-POWER VERSION (gatesyn, laypnr, poppy)
# A new layout of release 1.1's function with the power patch, at 943 ps, in
# release 1.1's outline and pins. Synthesis and the layout stages are the
# block's own scripts, with the version's settings read over the block's.
LP_SYNTH_OPTIONS := -effort high
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_NETLIST := $(LP_SYNTH_DIR)/$(TOP).v
LP_FLOW_DIR := $(LP_DIR)/flow
LP_RTL = $$(python3 -c 'import json; print(" ".join(f for f in json.load(open("$(LP_DESIGN)"))["files"] if "/rtl/models/" not in f))')

.PHONY: lp-synth

# SYNTHESIS
$(LP_SYNTH_DIR)/inputs.sha: $(LP_DESIGN) FORCE
	$(call content_stamp,$(LP_DESIGN) $(LP_TREE)/rtl/*.sv $(SDC) tools/synth.tcl,$(GATESYN_VERSION) $(FLOW_HOME) $(LP_SYNTH_OPTIONS))

$(LP_NETLIST): $(LP_SYNTH_DIR)/inputs.sha
	SYNTH_OPTIONS="$(LP_SYNTH_OPTIONS)" gatesyn tools/synth.tcl $(LP_SYNTH_DIR) $(SDC) $(LP_RTL) > $(LP_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(LP_SYNTH_DIR)/cell_count.txt

lp-synth: $(LP_NETLIST)

# LAYOUT
# The block's stages, in the version's folder, with the released outline,
# macros and pins as the floorplan's start.
LP_START_DEF := $(ECO_DEF)
LP_LEVEL_ENV := FLOW_SETTINGS=flow/settings_lp.tcl FLOOR_DEF=$(LP_START_DEF)
LP_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LP_FLOW_DIR) FLOW_NETLIST=$(LP_NETLIST) \
    FLOORPLAN_STAGE=floorplan_released LEVEL_ENV="$(LP_LEVEL_ENV)" LEVEL_FILES="flow/settings_lp.tcl $(LP_START_DEF)"

.PHONY: lp-floorplan lp-place lp-cts lp-grt lp-route lp-eco
lp-floorplan: $(LP_NETLIST) $(LP_START_DEF)
	$(LP_MAKE) floorplan
lp-place: $(LP_NETLIST) $(LP_START_DEF)
	$(LP_MAKE) place
lp-cts: $(LP_NETLIST) $(LP_START_DEF)
	$(LP_MAKE) cts
lp-grt: $(LP_NETLIST) $(LP_START_DEF)
	$(LP_MAKE) $(LP_FLOW_DIR)/7_grt.odb
lp-route: $(LP_NETLIST) $(LP_START_DEF)
	$(LP_MAKE) route
lp-eco: $(LP_NETLIST) $(LP_START_DEF)
	$(LP_MAKE) eco

# POWER OF A STAGE
# Sign-off's power check needs a routed layout, so a layout of an earlier
# stage is judged by an estimate: placement wires at the typical corner, with
# the activity of sign-off's workload run on that stage's netlist. The run
# stops once the activity is written, at the extraction, which finds no
# routed net. POWER_DB and POWER_ACTIVITY name another layout, such as
# release 1.1's routed one, to compare the estimate with sign-off's figure.
LP_STAGE ?= 7_grt
LP_STAGE_POWER := build/signoff-lp-$(LP_STAGE)-power
POWER_DB ?= $(LP_FLOW_DIR)/$(LP_STAGE).odb
POWER_ACTIVITY ?= $(LP_STAGE_POWER)/activity/activity.tcl
POWER_REPORT ?= $(basename $(POWER_DB))_power.rpt
LP_REPORT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(LP_FLOW_DIR) FLOW_THREADS=4 FLOW_SDC=$(SDC) SDC_MODE=func \
    FLOW_STAGE=report $(LP_LEVEL_ENV)
LP_REPORT_RUN = taskset -c 8-11 laypnr -threads 4 --no-guess -exit tools/laypnr_report.tcl

.PHONY: lp-stage-activity lp-stage-power
lp-stage-activity: $(LP_FLOW_DIR)/$(LP_STAGE).odb
	$(LP_REPORT_ENV) REPORT_SCRIPT=flow/layout_def.tcl REPORT_DB=$< REPORT_FILE=$(LP_FLOW_DIR)/$(LP_STAGE).def \
	    $(LP_REPORT_RUN) > $(LP_FLOW_DIR)/$(LP_STAGE)_def.log 2>&1 || { tail -n 20 $(LP_FLOW_DIR)/$(LP_STAGE)_def.log; exit 1; }
	-signoff run $(LP_CONFIG) -D layout=$(LP_STAGE) -j 8 --only power --out $(LP_STAGE_POWER)
	@test -s $(LP_STAGE_POWER)/activity/activity.tcl || { echo "lp-stage-activity: the workload run wrote no activity"; exit 1; }

lp-stage-power: $(POWER_DB) $(POWER_ACTIVITY)
	$(LP_REPORT_ENV) REPORT_SCRIPT=flow/power_estimate.tcl REPORT_DB=$(POWER_DB) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	    REPORT_FILE=$(POWER_REPORT) $(LP_REPORT_RUN) > $(basename $(POWER_REPORT)).log 2>&1 || { tail -n 20 $(basename $(POWER_REPORT)).log; exit 1; }
	@cat $(POWER_REPORT)

# SRAM ACTIVITY (poppy)
# The bench's workload on a level's RTL with the SRAM activity probe beside it:
# each SRAM's chip-enable duty, its inputs' toggles in idle and busy cycles,
# and the edges at its macro's clock pin. On the version the edges must equal
# the cycles with the chip enable high; on release 1.1, whose macros are
# clocked in every cycle, that check must fail.
ECO_RTL_FILES = $$(python3 -c 'import json; print(" ".join(f for f in json.load(open("$(ECO_DESIGN)"))["files"] if "/rtl/models/" not in f))')
ECO_BENCH_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
SRAM_ACTIVITY_RUN = $(POPPY) --top arbutus_dsc_tb --top sram_activity_probe $(MODEL_FILES)

.PHONY: sram-activity lp-sram-gating lp-sram-gating-fails
sram-activity: $(ECO_DESIGN)
	@mkdir -p $(ECO_CHECKS_DIR)/sram_activity
	$(SRAM_ACTIVITY_RUN) $(ECO_RTL_FILES) $(ECO_BENCH_FILES) scripts/sram_activity_probe.sv \
	    +test=workload +cases=$(ECO_TREE)/tests/cases > $(ECO_CHECKS_DIR)/sram_activity/sim.log 2>&1 \
	    || { tail -n 20 $(ECO_CHECKS_DIR)/sram_activity/sim.log; exit 1; }
	@grep -q "^BENCH PASS$$" $(ECO_CHECKS_DIR)/sram_activity/sim.log || { echo "sram activity: the bench did not pass"; exit 1; }
	python3 scripts/sram_activity.py $(ECO_CHECKS_DIR)/sram_activity/sim.log

lp-sram-gating: $(LP_DESIGN)
	@mkdir -p $(LP_CHECKS_DIR)/sram_activity
	$(SRAM_ACTIVITY_RUN) $(LP_RTL) $(LP_BENCH) scripts/sram_activity_probe.sv \
	    +test=workload +cases=$(LP_TREE)/tests/cases > $(LP_CHECKS_DIR)/sram_activity/sim.log 2>&1 \
	    || { tail -n 20 $(LP_CHECKS_DIR)/sram_activity/sim.log; exit 1; }
	@grep -q "^BENCH PASS$$" $(LP_CHECKS_DIR)/sram_activity/sim.log || { echo "sram gating: the bench did not pass"; exit 1; }
	python3 scripts/sram_activity.py --gated $(LP_CHECKS_DIR)/sram_activity/sim.log

lp-sram-gating-fails: sram-activity
	@if python3 scripts/sram_activity.py --gated $(ECO_CHECKS_DIR)/sram_activity/sim.log; then \
	    echo "sram_activity --gated passed release 1.1, whose macros are clocked in every cycle"; exit 1; fi
	@echo "sram_activity --gated refused release 1.1's ungated macros as expected"

# ROUTED VERSION
LP_CONFIG := signoff/$(LP_NAME).toml
LP_SIGNOFF_OUT := build/signoff-lp
LP_DB := $(LP_FLOW_DIR)/9_eco.odb
LP_FINAL_NETLIST := $(LP_FLOW_DIR)/final.v
LP_CHAINS := $(LP_FLOW_DIR)/scan_chains_tree.txt
LP_CHECKS_DIR := $(LP_DIR)/checks

.PHONY: lp-layout signoff-lp-checks lp-four-state lp-check-vectors ci-lp-function handoff-lp
lp-layout: $(LP_NETLIST) $(LP_START_DEF)
	$(LP_MAKE) gds

# OWN CHECKS OF THE VERSION
# The same checks as the released levels, on the version's final netlist and
# layout, with its settings for the net and clock reports.
signoff-lp-checks: lp-layout
	@status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LP_FINAL_NETLIST) SCAN_CHAINS=$(LP_CHAINS) \
	    SCAN_DIR=$(LP_CHECKS_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory vt-share VT_LAYOUT=$(LP_FINAL_NETLIST) || status=1; \
	for check in lp-four-state lp-check-vectors lp-sram-gating; do \
	    $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	for check in check-floorplan-final net-report clock-report scan-enable-report; do \
	    $(LP_MAKE) $$check REPORTS_DIR=$(LP_DIR)/reports || { echo "make signoff: $$check of the low-power version failed"; status=1; }; \
	done; \
	exit $$status

lp-four-state: $(LP_DESIGN)
	@$(call run_four_state,$(LP_TREE),$(LP_CHECKS_DIR)/four_state); status=$$?; \
	    grep -h "^four_state:\|^ERROR\|error:" $(LP_CHECKS_DIR)/four_state/sim.log | head -n 40; exit $$status

lp-check-vectors: $(LP_DESIGN)
	$(call check_tree_vectors,$(LP_TREE))
	@echo "the low-power version's vectors match its model"

# The version's lock, design and bench, on its patched copy.
ci-lp-function: $(LP_DESIGN)
	signoff run $(LP_CONFIG) -j 10 --only lock,design,bench --out build/signoff-lp-function

# HAND-OFF
LP_BENCH = $$(python3 -c 'import json; d = json.load(open("$(LP_DESIGN)")); print(" ".join(d["bench"]["files"]))')

handoff-lp: lp-layout $(LP_DESIGN)
	$(LP_MAKE) handoff-level VIEWS_DIR=$(LP_DIR)/views HANDOFF_DIR=$(LP_DIR)/handoff REPORTS_DIR=$(LP_DIR)/reports \
	    SMALL_FRAME_DIR=$(LP_CHECKS_DIR)/small_frame SMALL_FRAME_SOURCES="$(MODEL_FILES) $(LP_RTL) $(LP_BENCH)" \
	    SMALL_FRAME_ARGS=+cases=$(LP_TREE)/tests/cases
