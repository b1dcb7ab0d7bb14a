TOP := arbutus_dsc
SDC := constraints/$(TOP).sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

# SOURCES
# design.json lists the RTL for sign-off. Synthesis takes the same list less the
# simulation models of kit cells and macros, which come from Liberty instead.
ifneq ($(wildcard design.json),)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
DESIGN_FILES := $(shell sed -e 's/\#.*//' rtl/files.f)
endif
RTL_FILES := $(filter-out rtl/models/%,$(DESIGN_FILES))

# BUILD AREAS
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_DIR := build/flow
PLACED_DEF := $(FLOW_DIR)/placed.def
PLACED_NETLIST := $(FLOW_DIR)/placed.v
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
FINAL_NETLIST := $(FLOW_DIR)/final.v
FINAL_SPEF := $(FLOW_DIR)/final.spef

# CONTENT STAMPS
# A stage depends on a stamp of its inputs' contents, which is rewritten only
# when a content or the key changes, so touching a file rebuilds nothing.
# Use in a recipe of a stamp that depends on FORCE: $(call content_stamp,FILES,KEY)
define content_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new && echo '$(2)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth synth-timing equivalence early early-synth signoff signoff-levels signoff-runs signoff-eco-checks eco-check-vectors ci-function ci-eco-function check-vectors unit FORCE
all: synth

# SYNTHESIS
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/$(TOP).sdc

$(SYNTH_DIR)/$(TOP).sdc: $(SYNTH_DIR)/inputs.sha
	cp $(SDC) $@

# Slow-corner timing of the synthesized netlist, 20 worst endpoints a group
synth-timing: $(SYNTH_NETLIST)
	SIGNOFF_MODE=func sta -exit scripts/synth_timing.tcl > $(SYNTH_DIR)/timing_func.log 2>&1
	SIGNOFF_MODE=shift sta -exit scripts/synth_timing.tcl > $(SYNTH_DIR)/timing_shift.log 2>&1
	@grep -A 24 "group clk$$" $(SYNTH_DIR)/timing_func.rpt | head -n 26

# SIGN-OFF
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j 8 --early $(PLACED_DEF) --out build/signoff-early

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(SYNTH_NETLIST) --out build/signoff-early-synth

# Whole sign-off of the routed block, then the project's own checks on the
# final netlist and database. Every step runs, and any failure fails the target.
SIGNOFF_OUT := build/signoff
SIGNOFF_RECORD ?=
FINAL_CHECKS := check-floorplan-final four-state net-report clock-report scan-enable-report views-check

# What the run needs is checked first, so that a missing command or Python
# module stops it before its first stage rather than hours later.
signoff:
	@$(MAKE) --no-print-directory prerequisites
	@$(MAKE) --no-print-directory signoff-levels

signoff-levels: $(FINAL_GDS) $(FINAL_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(FLOW_DIR)/scan_chains_tree.txt || status=1; \
	$(MAKE) --no-print-directory vt-share VT_LAYOUT=$(FINAL_NETLIST) || status=1; \
	for check in $(FINAL_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory signoff-eco-checks || status=1; \
	$(MAKE) --no-print-directory signoff-fast-checks || status=1; \
	$(MAKE) --no-print-directory signoff-lp-checks || status=1; \
	exit $$status

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j 10 --only lock,design,bench,coverage,mutants --out build/signoff-function

# VECTORS
# The committed vectors must be what the model writes now.
check-vectors:
	rm -rf build/vectors
	python3 model/make_cases.py --out build/vectors > build/vectors.log
	for case in build/vectors/*/; do diff -r tests/cases/$$(basename $$case) $$case > /dev/null || { echo "tests/cases/$$(basename $$case) differs from the model"; exit 1; }; done
	@echo "vectors match the model"

# UNIT BENCHES
unit:
	tests/unit/run.sh build/unit/infrastructure
	OUT=build/unit/decoder tests/unit/run_slice_decoder.sh
	OUT=build/unit/correction tests/unit/run_correction.sh

FORCE:

# ECO 1
# The patch holds the RTL, bench, model and vector changes of the first ECO.
# It is applied to a copy of the released sources under build/, and the
# copy's design description is written with paths from the project's root.
# The test patch, applied after it, only adds checking to the bench, cases
# and vectors, so the ECO's RTL stays as released.
ECO_NAME := $(TOP)_eco1
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_TEST_PATCH := $(wildcard eco/$(ECO_NAME)_tests.patch)
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SOURCES = design.json $(shell find rtl tb model tests -type f -not -name '*.pyc' | sort)

.PHONY: eco-tree
$(ECO_DIR)/tree.sha: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCH) $(ECO_TEST_PATCH) scripts/eco_design.py,eco1)

$(ECO_DESIGN): $(ECO_DIR)/tree.sha
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_TREE)
	@echo "copied $(words $(ECO_SOURCES)) released files to $(ECO_TREE)"
	patch -s -p1 --no-backup-if-mismatch -d $(ECO_TREE) < $(ECO_PATCH)
	$(if $(ECO_TEST_PATCH),patch -s -p1 --no-backup-if-mismatch -d $(ECO_TREE) < $(ECO_TEST_PATCH))
	python3 scripts/eco_design.py $(ECO_TREE) --out $@

eco-tree: $(ECO_DESIGN)

# 1.2 GHZ GRADE
# Release 1.1's sources with the ECO's test patch, in a copy of their own. No
# path class of the grade calls for an RTL change (r24), so FAST_PATCH, which
# would be applied last, names none.
FAST_NAME := $(TOP)_fast
FAST_PATCH :=
FAST_PERIOD_PS := 833
FAST_PERIOD_NS := 0.833
FAST_DIR := build/fast
FAST_TREE := $(FAST_DIR)/tree
FAST_DESIGN := $(FAST_DIR)/design.json

.PHONY: fast-tree
$(FAST_DIR)/tree.sha: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCH) $(ECO_TEST_PATCH) $(FAST_PATCH) scripts/eco_design.py,fast $(FAST_PERIOD_NS))

$(FAST_DESIGN): $(FAST_DIR)/tree.sha
	@rm -rf $(FAST_TREE) && mkdir -p $(FAST_TREE)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(FAST_TREE)
	patch -s -p1 --no-backup-if-mismatch -d $(FAST_TREE) < $(ECO_PATCH)
	$(if $(ECO_TEST_PATCH),patch -s -p1 --no-backup-if-mismatch -d $(FAST_TREE) < $(ECO_TEST_PATCH))
	$(if $(FAST_PATCH),patch -s -p1 --no-backup-if-mismatch -d $(FAST_TREE) < $(FAST_PATCH))
	python3 scripts/eco_design.py $(FAST_TREE) --clock-period clk=$(FAST_PERIOD_NS) --out $@

fast-tree: $(FAST_DESIGN)

# LOW-POWER VERSION
# Release 1.1's sources with the ECO's test patch, then the power patch, which
# holds the RTL changes for power of this level alone. The bench, model and
# vectors stay as release 1.1 has them.
LP_NAME := $(TOP)_lp
LP_PATCH := eco/$(LP_NAME).patch
LP_DIR := build/lp
LP_TREE := $(LP_DIR)/tree
LP_DESIGN := $(LP_DIR)/design.json

.PHONY: lp-tree
$(LP_DIR)/tree.sha: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCH) $(ECO_TEST_PATCH) $(LP_PATCH) scripts/eco_design.py,lp)

$(LP_DESIGN): $(LP_DIR)/tree.sha
	@rm -rf $(LP_TREE) && mkdir -p $(LP_TREE)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(LP_TREE)
	patch -s -p1 --no-backup-if-mismatch -d $(LP_TREE) < $(ECO_PATCH)
	$(if $(ECO_TEST_PATCH),patch -s -p1 --no-backup-if-mismatch -d $(LP_TREE) < $(ECO_TEST_PATCH))
	patch -s -p1 --no-backup-if-mismatch -d $(LP_TREE) < $(LP_PATCH)
	python3 scripts/eco_design.py $(LP_TREE) --out $@

lp-tree: $(LP_DESIGN)

include tools/tools.mk
-include tools/pnr.mk
-include tools/reports.mk
-include tools/views.mk
-include tools/eco.mk
-include tools/fast.mk
-include tools/lp.mk

# SLVT SHARE
# Counts the cells of a netlist or DEF by threshold flavour. The failing cases
# are a limit of 0% and a doctored copy with every RVT cell renamed to SLVT.
VT_LAYOUT ?= $(PLACED_NETLIST)
VT_BAD = build/checks/vt_share/doctored$(suffix $(VT_LAYOUT))

.PHONY: vt-share vt-share-fails
vt-share: $(VT_LAYOUT)
	@mkdir -p build/checks/vt_share
	@python3 scripts/vt_share.py $(VT_LAYOUT) > build/checks/vt_share/report.txt; status=$$?; \
	    cat build/checks/vt_share/report.txt; exit $$status

vt-share-fails: $(VT_LAYOUT)
	@mkdir -p build/checks/vt_share
	@if python3 scripts/vt_share.py $(VT_LAYOUT) --limit 0; then echo "vt_share passed at a limit of 0%"; exit 1; fi
	sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(VT_LAYOUT) > $(VT_BAD)
	@if python3 scripts/vt_share.py $(VT_BAD); then echo "vt_share passed a netlist of SLVT cells"; exit 1; fi
	@echo "vt_share refused the lowered limit and the doctored netlist as expected"

include tools/checks.mk

# POWER BREAKDOWN
# Sign-off's power check of one level alone, and its per-instance table split
# by SRAM, by unit and by clock tree. POWER_LEVEL is a level's name suffix.
POWER_LEVEL ?= eco1
POWER_CONFIG = signoff/$(TOP)_$(POWER_LEVEL).toml
POWER_NETLIST = $(if $(filter eco1,$(POWER_LEVEL)),$(ECO_FINAL_NETLIST),build/$(POWER_LEVEL)/flow/final.v)
POWER_OUT = build/signoff-$(POWER_LEVEL)-power
POWER_BREAKDOWN = python3 scripts/power_breakdown.py $(POWER_OUT)/power/instances.tsv $(POWER_NETLIST) \
    --report $(POWER_OUT)/report.json --limits signoff/$(TOP)_$(POWER_LEVEL).limits.toml \
    --activity $(POWER_OUT)/activity/activity.tcl

.PHONY: power-breakdown power-breakdown-fails
power-breakdown: $(POWER_NETLIST)
	signoff run $(POWER_CONFIG) -j 8 --only power --out $(POWER_OUT)
	$(POWER_BREAKDOWN) > $(POWER_OUT)/breakdown.txt
	@cat $(POWER_OUT)/breakdown.txt

# The failing case is a table cut in the middle of a line.
power-breakdown-fails:
	@mkdir -p build/checks/power_breakdown
	head -c 20000 $(POWER_OUT)/power/instances.tsv > build/checks/power_breakdown/cut.tsv
	@if python3 scripts/power_breakdown.py build/checks/power_breakdown/cut.tsv $(POWER_NETLIST) \
	    --limits signoff/$(TOP)_$(POWER_LEVEL).limits.toml; then echo "power_breakdown passed a cut table"; exit 1; fi
	@echo "power_breakdown refused the cut table as expected"

# ECO LEVEL
# The ECO level, built on the released database: the same command and the
# same own checks on its final netlist and layout.
ECO_CONFIG := signoff/$(ECO_NAME).toml
ECO_SIGNOFF_OUT := build/signoff-eco1
ECO_CHECKS_DIR := $(ECO_DIR)/checks

# Four whole runs one after the other took about 4 h 30 min, so the levels
# run two at a time, each on SIGNOFF_JOBS threads. Seven threads each ran out
# of memory with two side by side (r15). At four each the peak was 47.8 GB of
# the machine's 48.3 GB (r34), so nothing else may run beside them.
SIGNOFF_JOBS ?= 4
signoff-runs: $(FINAL_GDS) $(FINAL_NETLIST) $(ECO_GDS) $(ECO_FINAL_NETLIST) fast-layout lp-layout
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) > build/signoff.log 2>&1 & first=$$!; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_OUT) > build/signoff-eco1.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat build/signoff.log build/signoff-eco1.log; \
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(FAST_SIGNOFF_OUT) > build/signoff-fast.log 2>&1 & first=$$!; \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(LP_SIGNOFF_OUT) > build/signoff-lp.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat build/signoff-fast.log build/signoff-lp.log; \
	exit $$status

# The own checks of the ECO level, on its final netlist and layout.
signoff-eco-checks: $(ECO_GDS) $(ECO_FINAL_NETLIST)
	@status=0; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_CHAINS) \
	    SCAN_DIR=$(ECO_CHECKS_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory vt-share VT_LAYOUT=$(ECO_FINAL_NETLIST) || status=1; \
	for check in eco-check-floorplan-final eco-four-state eco-check-vectors; do \
	    $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	for check in net-report clock-report scan-enable-report; do \
	    $(MAKE) --no-print-directory $$check ROUTED_DB=$(ECO_DB) ROUTED_SPEF=$(ECO_SPEF) REPORTS_DIR=$(ECO_DIR)/reports \
	        || { echo "make signoff: $$check of the ECO failed"; status=1; }; \
	done; \
	exit $$status

# A patched copy's vectors are what its model writes, and its model tests pass.
# Use in a recipe: $(call check_tree_vectors,TREE), which writes TREE/../vectors
define check_tree_vectors
cd $(1) && python3 -m pytest -q -p no:cacheprovider model
rm -rf $(1)/../vectors
cd $(1) && python3 model/make_cases.py --out ../vectors > ../vectors.log
for case in $(1)/../vectors/*/; do diff -r $(1)/tests/cases/$$(basename $$case) $$case > /dev/null \
    || { echo "$(1)/tests/cases/$$(basename $$case) differs from the model"; exit 1; }; done
endef

eco-check-vectors: $(ECO_DESIGN)
	$(call check_tree_vectors,$(ECO_TREE))
	@echo "ECO vectors match the ECO model"

# The ECO level's lock, design and bench, on the patched copy.
ci-eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j 10 --only lock,design,bench --out build/signoff-eco1-function

# HAND-OFF
# Release 1.0's package, then the ECO's from its own layout, patched sources
# and reports, then the 1.2 GHz grade's. HANDOFF_RUN names the run record
# behind them.
ECO_BENCH = $$(python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join(d["bench"]["files"]))')

.PHONY: handoff handoff-eco eco-picture
handoff:
	$(MAKE) --no-print-directory handoff-level
	$(MAKE) --no-print-directory handoff-eco
	$(MAKE) --no-print-directory handoff-fast
	$(MAKE) --no-print-directory handoff-lp

handoff-eco: $(ECO_DB) $(ECO_SPEF) $(ECO_GDS) $(ECO_DESIGN)
	$(MAKE) --no-print-directory handoff-level VIEWS_DB=$(ECO_DB) VIEWS_SPEF=$(ECO_SPEF) VIEWS_NETLIST=$(ECO_FINAL_NETLIST) \
	    VIEWS_GDS=$(ECO_GDS) VIEWS_DEF=$(ECO_DEF) VIEWS_DIR=$(ECO_DIR)/views HANDOFF_DIR=$(ECO_DIR)/handoff \
	    REPORTS_DIR=$(ECO_DIR)/reports SMALL_FRAME_DIR=$(ECO_DIR)/checks/small_frame \
	    SMALL_FRAME_SOURCES="$(MODEL_FILES) $(ECO_RTL) $(ECO_BENCH)" SMALL_FRAME_ARGS=+cases=$(ECO_TREE)/tests/cases

# The ECO's new cells over the released layout.
eco-picture: $(ECO_DEF) flow/eco_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(ECO_FLOW_DIR) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads 4 -exit flow/eco_picture.tcl > $(ECO_FLOW_DIR)/eco_picture.log 2>&1 \
	    || { tail -n 20 $(ECO_FLOW_DIR)/eco_picture.log; exit 1; }
	@echo "picture: $(ECO_FLOW_DIR)/eco_change.png"
