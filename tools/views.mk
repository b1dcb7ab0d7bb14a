# HAND-OFF VIEWS (laypnr, 4 threads on CPUs 8 to 11)
# Each timing model is written in a session of its own, one corner and one
# mode, because with both corners loaded the FF model takes the SS
# clock-to-output and hides hold misses at the top. The SDC of each mode gets a
# session too, since the model's sessions read the constraints without the
# inputs' driving cell. Sessions run one after another to spare memory.
VIEWS_DIR ?= build/views
VIEWS_THREADS := 4
VIEWS_CPUS := 8-11
VIEWS_DB ?= $(FLOW_DIR)/9_eco.odb
VIEWS_SPEF ?= $(FINAL_SPEF)
VIEWS_NETLIST ?= $(FINAL_NETLIST)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_DEF ?= $(FINAL_DEF)
VIEWS_CORNERS := ss ff tt
VIEWS_SHIFT_CORNERS := ss ff
VIEWS_MODES := func shift

VIEW_FILES := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/pin_order.csv \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
    $(foreach corner,$(VIEWS_SHIFT_CORNERS),$(VIEWS_DIR)/$(TOP)_shift_$(corner).lib) \
    $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
    $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEWS_DIR)/$(TOP).gds
VIEWS_INPUTS := $(VIEWS_DB) $(VIEWS_SPEF) $(SDC) flow/views.tcl flow/open.tcl flow/settings.tcl tools/laypnr_report.tcl

VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(VIEWS_THREADS) FLOW_SDC=$(SDC) \
    VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) REPORT_SCRIPT=flow/views.tcl $(LEVEL_ENV)

# A session runs under the report wrapper, which names none of the router's
# end-of-run checks. LPN-0006 is let through, because the exceptions that the
# timing model leaves out are those between clk and ring_clk, and no port arc
# crosses the two clocks. A failed session leaves none of its outputs behind.
# Use in a recipe: $(call run_views,SESSION,CORNER,MODE,OUTPUTS,FILES)
define run_views
@mkdir -p $(VIEWS_DIR)
@start=$$(date +%s); \
$(VIEWS_ENV) VIEWS_CORNER=$(2) SDC_MODE=$(3) VIEWS_OUTPUTS="$(4)" taskset -c $(VIEWS_CPUS) \
    laypnr -threads $(VIEWS_THREADS) --no-guess --allow LPN-0006 -exit tools/laypnr_report.tcl \
    > $(VIEWS_DIR)/$(1).log 2>&1 || { rm -f $(5); tail -n 20 $(VIEWS_DIR)/$(1).log; exit 1; }; \
grep "^views:" $(VIEWS_DIR)/$(1).log; \
echo "views: session $(1) ($(2), $(3)) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: views views-check views-check-fails small-frame-report handoff-level handoff-check handoff-check-fails
.NOTPARALLEL: views views-check views-check-fails handoff-level

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# SESSIONS
# The sessions follow a stamp of their inputs' contents, as the stages do.
$(VIEWS_DIR)/inputs.sha: $(VIEWS_DB) $(VIEWS_SPEF) FORCE
	$(call content_stamp,$(VIEWS_INPUTS) tools/views.mk,$(LAYPNR_VERSION) $(VIEWS_THREADS))

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/pin_order.csv $(VIEWS_DIR)/$(TOP)_ss.lib &: $(VIEWS_DIR)/inputs.sha
	$(call run_views,ss,ss,func,lef pins lib,$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/pin_order.csv $(VIEWS_DIR)/$(TOP)_ss.lib)

$(VIEWS_DIR)/$(TOP)_ff.lib: $(VIEWS_DIR)/inputs.sha
	$(call run_views,ff,ff,func,lib,$@)

$(VIEWS_DIR)/$(TOP)_tt.lib: $(VIEWS_DIR)/inputs.sha
	$(call run_views,tt,tt,func,lib,$@)

# Timing models of mode shift, in which scan_en is free
$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEWS_DIR)/inputs.sha
	$(call run_views,shift_$*,$*,shift,lib,$@)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_DIR)/inputs.sha
	$(call run_views,$*,ss,$*,sdc,$@)

# COPIES
$(VIEWS_DIR)/$(TOP).v: $(VIEWS_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).spef: $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# CHECK
CHECK_VIEWS = python3 scripts/check_views.py --top $(TOP) --def $(VIEWS_DEF) $(addprefix --corner ,$(VIEWS_CORNERS)) \
    $(addprefix --shift-corner ,$(VIEWS_SHIFT_CORNERS))
VIEWS_BAD_DIR := $(VIEWS_DIR)/bad

views-check: $(VIEW_FILES)
	@$(CHECK_VIEWS) $(VIEWS_DIR) > $(VIEWS_DIR)/check.log 2>&1; status=$$?; cat $(VIEWS_DIR)/check.log; exit $$status

# A doctored copy: pix_eol taken out of the LEF and its height cut to the
# core's, strm_sof renamed in the SS model, ring_clk no longer a clock and
# pix_ready without setup arcs in the FF model, scan_en's arcs against clk
# moved to ring_clk in the shift SS model, strm_valid turned round in the pin
# order and strm_data a bit narrower in the netlist.
views-check-fails: $(VIEW_FILES)
	@rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)
	@sed -e '/^  PIN pix_eol$$/,/^  END pix_eol$$/d' -e 's/^  SIZE \([0-9.]*\) BY [0-9.]* ;/  SIZE \1 BY 150.00 ;/' \
	    $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_BAD_DIR)/$(TOP).lef
	@sed -e 's/pin("strm_sof")/pin("strm_start")/' $(VIEWS_DIR)/$(TOP)_ss.lib > $(VIEWS_BAD_DIR)/$(TOP)_ss.lib
	@sed -e '/pin("ring_clk")/,/clock : true/{/clock : true/d}' \
	    -e '/pin("pix_ready")/,/^    }/s/timing_type : setup_rising/timing_type : hold_rising/' \
	    $(VIEWS_DIR)/$(TOP)_ff.lib > $(VIEWS_BAD_DIR)/$(TOP)_ff.lib
	@sed -e '/pin("scan_en")/,/^    }/s/related_pin : "clk"/related_pin : "ring_clk"/' \
	    $(VIEWS_DIR)/$(TOP)_shift_ss.lib > $(VIEWS_BAD_DIR)/$(TOP)_shift_ss.lib
	@cp $(VIEWS_DIR)/$(TOP)_shift_ff.lib $(VIEWS_BAD_DIR)/
	@sed -e 's/^strm_valid,input,/strm_valid,output,/' $(VIEWS_DIR)/pin_order.csv > $(VIEWS_BAD_DIR)/pin_order.csv
	@sed -e 's/^ input \[63:0\] strm_data;/ input [62:0] strm_data;/' $(VIEWS_DIR)/$(TOP).v > $(VIEWS_BAD_DIR)/$(TOP).v
	@cp $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEWS_BAD_DIR)/
	@if $(CHECK_VIEWS) $(VIEWS_BAD_DIR) > $(VIEWS_BAD_DIR)/check.log 2>&1; then \
	    echo "check_views passed the doctored views"; exit 1; fi
	@grep "^check_views: FAIL" $(VIEWS_BAD_DIR)/check.log || tail -n 20 $(VIEWS_BAD_DIR)/check.log
	@while IFS= read -r expected; do \
	    grep -qF -- "$$expected" $(VIEWS_BAD_DIR)/check.log || { echo "check_views missed: $$expected"; exit 1; }; \
	done < tests/cases/views_bad.expect
	@echo "check_views refused the doctored views as expected"

# SMALL FRAME (poppy)
# The bench's small_frame run on the RTL: three 48 x 16 frames with random
# gaps on the stream, random ready on the pixel port and random ready, valid
# and latency on both read ports, bit-exact against the model's vectors.
SMALL_FRAME_DIR ?= $(CHECKS_DIR)/small_frame
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SMALL_FRAME_SOURCES ?= $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES)
SMALL_FRAME_ARGS ?=
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

small-frame-report:
	@mkdir -p $(SMALL_FRAME_DIR)
	$(POPPY) --top arbutus_dsc_tb $(SMALL_FRAME_SOURCES) +test=small_frame +seed=1 $(SMALL_FRAME_ARGS) +period_ns=$(BENCH_PERIOD) \
	    > $(SMALL_FRAME_DIR)/sim.log 2>&1 || { tail -n 20 $(SMALL_FRAME_DIR)/sim.log; exit 1; }
	@grep -q "^BENCH PASS$$" $(SMALL_FRAME_DIR)/sim.log && ! grep -q "BENCH FAIL" $(SMALL_FRAME_DIR)/sim.log \
	    || { echo "small frame: the bench did not pass"; tail -n 20 $(SMALL_FRAME_DIR)/sim.log; exit 1; }
	@{ echo "# small configured frame, RTL of commit $$(git rev-parse --short HEAD), simulated by poppy"; \
	   echo "# BENCH PASS: every pixel word, frame-store write and the final status equal the model's vectors"; \
	   grep "^test \|^traffic: \|^[0-9]* frames of \|^frame [0-9]*: \|^FIGURE cycles \|^final status \|^BENCH PASS" $(SMALL_FRAME_DIR)/sim.log; } \
	    > $(SMALL_FRAME_DIR)/small_frame.rpt
	@cat $(SMALL_FRAME_DIR)/small_frame.rpt

# HAND-OFF PACKAGE
# The views, the small-frame report and the routed net report at both corners
# in one folder with a manifest. HANDOFF_RUN names the run record behind them.
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= unrecorded
HANDOFF_FILES = $(VIEW_FILES) $(SMALL_FRAME_DIR)/small_frame.rpt $(REPORTS_DIR)/net_report_ss.rpt $(REPORTS_DIR)/net_report_ff.rpt
HANDOFF_COMMIT = $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo -modified)

handoff-level: $(VIEW_FILES)
	$(MAKE) --no-print-directory small-frame-report
	$(MAKE) --no-print-directory net-report
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FILES) $(HANDOFF_DIR)/
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --top $(TOP) --commit "$(HANDOFF_COMMIT)" --run $(HANDOFF_RUN)
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	@$(CHECK_VIEWS) --manifest $(HANDOFF_DIR) > $(HANDOFF_DIR)/../handoff_check.log 2>&1; status=$$?; \
	    tail -n 3 $(HANDOFF_DIR)/../handoff_check.log; exit $$status

# A doctored copy: one file changed after the manifest was written, one file
# left out of it, and a run that names no record.
HANDOFF_BAD_DIR := build/handoff_bad
handoff-check-fails:
	@rm -rf $(HANDOFF_BAD_DIR) && cp -r $(HANDOFF_DIR) $(HANDOFF_BAD_DIR)
	@echo "# edited" >> $(HANDOFF_BAD_DIR)/small_frame.rpt
	@sed -i -e '/^pin_order.csv,/d' -e 's/,r[0-9]*$$/,unrecorded/' $(HANDOFF_BAD_DIR)/MANIFEST.csv
	@if $(CHECK_VIEWS) --manifest $(HANDOFF_BAD_DIR) > $(HANDOFF_BAD_DIR)/../handoff_bad_check.log 2>&1; then \
	    echo "check_views passed the doctored package"; exit 1; fi
	@grep "^check_views: FAIL" $(HANDOFF_BAD_DIR)/../handoff_bad_check.log
	@while IFS= read -r expected; do \
	    grep -qF -- "$$expected" $(HANDOFF_BAD_DIR)/../handoff_bad_check.log || { echo "check_views missed: $$expected"; exit 1; }; \
	done < tests/cases/handoff_bad.expect
	@echo "check_views refused the doctored package as expected"
