# 1.2 GHZ GRADE (gatesyn, laypnr)
# A new layout of release 1.1's function at 833 ps, in release 1.1's outline
# and pins. Synthesis and the layout stages are the block's own scripts, with
# the core period passed to the constraints.
FAST_PERIOD_PS := 833
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_NETLIST := $(FAST_SYNTH_DIR)/$(TOP).v
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_RTL = $$(python3 -c 'import json; print(" ".join(f for f in json.load(open("$(FAST_DESIGN)"))["files"] if "/rtl/models/" not in f))')

.PHONY: fast-synth

# SYNTHESIS
$(FAST_SYNTH_DIR)/inputs.sha: $(FAST_DESIGN) FORCE
	$(call content_stamp,$(FAST_DESIGN) $(FAST_TREE)/rtl/*.sv $(SDC) tools/synth.tcl,$(GATESYN_VERSION) $(FLOW_HOME) $(FAST_PERIOD_PS))

$(FAST_NETLIST): $(FAST_SYNTH_DIR)/inputs.sha
	CORE_PERIOD_PS=$(FAST_PERIOD_PS) gatesyn tools/synth.tcl $(FAST_SYNTH_DIR) $(SDC) $(FAST_RTL) > $(FAST_SYNTH_DIR)/synth.log 2>&1 \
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
